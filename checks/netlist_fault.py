import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    which = parser.add_mutually_exclusive_group(required=True)
    which.add_argument("--instance", help="the instance's name")
    which.add_argument("--match", help="a regular expression that matches one instance name")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Instance headers with cell, name and opening parenthesis
    header = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    if args.instance:
        wanted = args.instance.lstrip("\\")
        matches = [m for m in header.finditer(text) if m.group(2).lstrip("\\") == wanted]
    else:
        name = re.compile(args.match)
        matches = [m for m in header.finditer(text) if name.search(m.group(2).lstrip("\\"))]
    if len(matches) != 1:
        print(f"netlist fault: {len(matches)} instances match {args.instance or args.match}")
        return 1
    match = matches[0]
    end = text.index(";", match.end())
    body = text[match.end():end]
    pin = re.compile(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(args.pin))
    if len(pin.findall(body)) != 1:
        print(f"netlist fault: instance {match.group(2)} has no pin {args.pin}")
        return 1
    body = pin.sub(f".{args.pin}({args.value})", body)
    with open(args.out, "w") as handle:
        handle.write(text[:match.end()] + body + text[end:])
    print(f"netlist fault: {match.group(1)} {match.group(2).strip()} pin {args.pin} tied to {args.value} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
