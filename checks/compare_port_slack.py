#!/usr/bin/env python3
import argparse
import math
import sys


def read_table(path):
    ports = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "setup", "hold"]:
        raise ValueError(f"{path}: no table header")
    if len(lines) < 2 or not lines[-1].startswith("ports "):
        raise ValueError(f"{path}: no closing count")
    for number, line in enumerate(lines[1:-1], start=2):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        name, direction, setup, hold = words
        if name in ports:
            raise ValueError(f"{path}:{number}: port {name} twice")
        ports[name] = (direction, parse_slack(setup, path, number), parse_slack(hold, path, number))
    if int(lines[-1].split()[1]) != len(ports):
        raise ValueError(f"{path}: closing count {lines[-1]} for {len(ports)} ports")
    return ports


def parse_slack(text, path, number):
    if text == "INF":
        return math.inf
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"{path}:{number}: slack {text}")
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--tolerance-ns", type=float, default=0.001)
    parser.add_argument("reference")
    parser.add_argument("standalone")
    args = parser.parse_args()

    try:
        reference = read_table(args.reference)
        standalone = read_table(args.standalone)
    except (OSError, ValueError) as error:
        print(f"{args.title}: FAIL, {error}")
        return 1

    # Misses by size, those without a difference first
    misses = []
    for name in sorted(set(reference) - set(standalone)):
        misses.append((math.inf, f"{name}: missing from the standalone table"))
    for name in sorted(set(standalone) - set(reference)):
        misses.append((math.inf, f"{name}: missing from the reference table"))

    compared = 0
    unconstrained = 0
    worst = (0.0, "", "")
    for name in sorted(set(reference) & set(standalone)):
        ref_direction, *ref_slacks = reference[name]
        alone_direction, *alone_slacks = standalone[name]
        if ref_direction != alone_direction:
            misses.append((math.inf, f"{name}: direction {ref_direction} against {alone_direction}"))
            continue
        for check, ref_slack, alone_slack in zip(("setup", "hold"), ref_slacks, alone_slacks):
            if math.isinf(ref_slack) and math.isinf(alone_slack):
                unconstrained += 1
                continue
            if math.isinf(ref_slack) or math.isinf(alone_slack):
                misses.append((math.inf, f"{name} {check}: {ref_slack} against {alone_slack}, timed in one form only"))
                continue
            compared += 1
            difference = alone_slack - ref_slack
            if abs(difference) > abs(worst[0]):
                worst = (difference, name, check)
            if abs(difference) > args.tolerance_ns:
                misses.append((abs(difference), f"{name} {check}: reference {ref_slack:.4f} ns, "
                                               f"standalone {alone_slack:.4f} ns, difference {difference:+.4f} ns"))

    if compared == 0:
        misses.append((math.inf, "no timed port"))
    print(f"{args.title}: {len(reference)} ports, {compared} slacks compared, "
          f"{unconstrained} untimed in both forms")
    print(f"{args.title}: largest difference {worst[0]:+.4f} ns ({worst[1]} {worst[2]}), "
          f"tolerance {args.tolerance_ns} ns")
    misses.sort(key=lambda miss: -miss[0])
    for _, miss in misses[:20]:
        print(f"MISS {miss}")
    if len(misses) > 20:
        print(f"MISS and {len(misses) - 20} more")
    verdict = "FAIL" if misses else "PASS"
    print(f"{args.title}: {verdict}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
