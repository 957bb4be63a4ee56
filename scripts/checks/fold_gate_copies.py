#!/usr/bin/env python3
# Clock gate copies folded into their originals

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
COPY = re.compile(r"clone_\d+_(.+)$")


def flat_name(name):
    return re.sub(r"[.\[\]]", "_", name.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with each copy of a clock gate replaced by its original.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cell", default="ICG", help="start of the clock gate cells' names")
    parser.add_argument("--output-pin", default="GCLK")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Collect the clock gates with their gated clock nets
    gates = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if not cell.startswith(args.cell):
            continue
        pins = dict(PIN.findall(body))
        if args.output_pin not in pins:
            print(f"fold: clock gate {name} has no {args.output_pin} connection")
            return 1
        gates[name] = (match.span(), pins[args.output_pin])

    # Pair each copy with the one original of its flattened name
    originals = {}
    for name in gates:
        if not COPY.match(name):
            originals.setdefault(flat_name(name), []).append(name)
    renames = {}
    spans = []
    for name, (span, net) in gates.items():
        match = COPY.match(name)
        if not match:
            continue
        found = originals.get(match.group(1), [])
        if len(found) != 1:
            print(f"fold: copy {name} has {len(found)} originals")
            return 1
        renames[net] = gates[found[0]][1]
        spans.append(span)
    if not renames:
        print(f"fold: no clock gate copies in {args.netlist}")
        with open(args.output, "w") as handle:
            handle.write(text)
        return 0

    # Drop the copies and their net declarations, then drive their loads from the original
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    for net in renames:
        text = re.sub(rf"^[ \t]*wire[ \t]+{re.escape(net)}[ \t]*;[ \t]*\n", "", text, flags=re.M)
    names = sorted(renames, key=len, reverse=True)
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(net) for net in names) + r")(?![\w$])")
    text = pattern.sub(lambda match: renames[match.group(1)] + (" " if renames[match.group(1)].startswith("\\") else ""), text)

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"fold: {args.output} with {len(spans)} clock gate copies folded into {len(set(renames.values()))} gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
