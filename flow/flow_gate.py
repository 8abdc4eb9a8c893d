#!/usr/bin/env python3
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figure(path, pattern):
    with open(path) as handle:
        found = [m.group(1) for m in (re.match(pattern, line) for line in handle) if m]
    if not found:
        raise ValueError(f"{path}: no line matches {pattern!r}")
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", required=True, help="part or top, as in the pending keys")
    parser.add_argument("--timing", nargs="*", default=[], help="timing reports with wns and worst hold lines")
    parser.add_argument("--router", help="report of the router's violation counts")
    parser.add_argument("--overflow", help="global-route overflow report")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    checks = []
    for report in args.timing:
        checks.append((f"flow-{args.level}-setup", report, read_figure(report, r"^wns (\S+)"), True))
        checks.append((f"flow-{args.level}-hold", report, read_figure(report, r"^worst hold (\S+)"), True))
    if args.router:
        violations = read_figure(args.router, r".*Number of violations = (\d+)\.")
        checks.append((f"flow-{args.level}-drc", args.router, violations, False))
    if args.overflow:
        edges = read_figure(args.overflow, r"^overflowing gcell edges after repair: (\d+)")
        checks.append((f"flow-{args.level}-overflow", args.overflow, edges, False))
    if not checks:
        raise ValueError("no report given")

    status = 0
    # Slack passes at zero or above, a count only at zero
    for key, report, figure, is_slack in checks:
        if (figure >= 0.0) if is_slack else (figure == 0.0):
            verdict = "pass"
        elif key in keys:
            verdict = "listed in pending"
        else:
            verdict = "FAIL"
            status = 1
        print(f"{key}: {figure:g} ({report}): {verdict}")
    print("flow gate:", "PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"flow gate: FAIL ({error})")
        sys.exit(1)
