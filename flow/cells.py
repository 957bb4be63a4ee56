#!/usr/bin/env python3
"""Cell counts of gate netlists."""

import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def count(netlist, sizes):
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    figures = {"cells": 0, "flops": 0, "gates": 0, "macros": 0, "area": 0.0,
               "L": 0, "R": 0, "SL": 0, "unknown": []}
    for name, number in counts.items():
        if PHYSICAL.match(name):
            continue
        vt = VT.search(name)
        if not vt:
            figures["macros"] += number
            continue
        figures["cells"] += number
        figures[vt.group(1)] += number
        if FLOP.match(name):
            figures["flops"] += number
        if name.startswith("ICG"):
            figures["gates"] += number
        if name in sizes:
            figures["area"] += number * sizes[name]
        else:
            figures["unknown"].append(name)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, default=35.0)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)

    print("# Cell counts of gate netlists, written by flow/cells.py (make cells)")
    print("# Flops are scan flops once placed; SLVT at most 35% of cells at every level")
    print(f"{'level':<16}{'netlist':<10}{'cells':>9}{'flops':>8}{'gates':>7}{'macros':>8}"
          f"{'area um2':>10}{'LVT':>7}{'RVT':>7}{'SLVT':>7}")
    failed = False
    for netlist in args.netlists:
        level = os.path.basename(os.path.dirname(netlist))
        stage = os.path.splitext(os.path.basename(netlist))[0]
        figures = count(netlist, sizes)
        if figures["unknown"] or not figures["cells"]:
            print(f"cells: {netlist}: no cells, or cells without a LEF size: {figures['unknown'][:5]}",
                  file=sys.stderr)
            failed = True
            continue
        share = {vt: 100.0 * figures[vt] / figures["cells"] for vt in ("L", "R", "SL")}
        print(f"{level:<16}{stage:<10}{figures['cells']:>9}{figures['flops']:>8}{figures['gates']:>7}"
              f"{figures['macros']:>8}{figures['area']:>10.0f}{share['L']:>6.1f}%{share['R']:>6.1f}%"
              f"{share['SL']:>6.1f}%")
        if share["SL"] > args.max_slvt:
            print(f"cells: {netlist}: SLVT is {share['SL']:.1f}% of cells, over {args.max_slvt:.0f}%",
                  file=sys.stderr)
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
