#!/usr/bin/env python3
# Copy of a netlist with output ports turned into wires

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist and make the named output ports internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        print(f"strip: no module {args.top} in {args.netlist}")
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in names:
            print(f"strip: {args.top} has no port {port}")
            return 1

    # Drop the ports from the header, and declare them as wires
    kept = [name for name in names if name not in args.port]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]
    for port in args.port:
        pattern = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?){re.escape(port)}\s*;"
        text, count = re.subn(pattern, rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            print(f"strip: no output declaration of {port}")
            return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"strip: {args.output} without {', '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
