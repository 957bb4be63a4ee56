#!/usr/bin/env python3
"""DRC markers of the top at the pins of the SRAMs inside its partitions.

The top's drc check counts markers that lie among the pins of an SRAM
inside a partition, where the partition's own drc check takes such markers
as the SRAM abstract's own and counts none: the bounding box of the SRAM's
pins on the marker's layer, supply pins included. This check reads the
rules that the top's drc check failed and holds every one of their markers
to that box of an SRAM, with the SRAM placed in its partition and the
partition in the top. A marker anywhere else is a miss.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from common import PARTITIONS, TOP, CannotRun, Check  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
MACRO_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "{}.lef")
MARGIN_UM = 0.001


# Place a point of a master of the given size by a DEF orientation
def place(point, origin, size, orient):
    x, y = point
    left, bottom = origin
    width, height = size
    moves = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
    }
    if orient not in moves:
        raise CannotRun(f"orientation {orient} is not read")
    dx, dy = moves[orient]
    return left + dx, bottom + dy


def place_box(box, origin, size, orient):
    corners = [place((x, y), origin, size, orient) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    return min(xs), min(ys), max(xs), max(ys)


# Size of a master and the bounding box of its pins on each layer, supplies included, in um
def read_lef(path, master, pins=True):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"MACRO\s+" + re.escape(master) + r"\b(.*?)END\s+" + re.escape(master) + r"\b", text, re.S)
    if not found:
        raise CannotRun(f"{path} has no macro {master}")
    body = found.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CannotRun(f"{path} gives {master} no size")
    strips = {}
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT" and layer:
                box = [float(value) for value in words[1:5]]
                old = strips.get(layer)
                strips[layer] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                         max(old[2], box[2]), max(old[3], box[3])]
    if pins and not strips:
        raise CannotRun(f"{path} gives {master} no pin shapes")
    return (float(size.group(1)), float(size.group(2))), strips


# Placed components of a DEF: name, master, origin in um and orientation
def read_components(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        raise CannotRun(f"{path} has no units or no components")
    scale = float(units.group(1))
    placed = []
    for item in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section.group(1)):
        name, master, x, y, orient = item.groups()
        placed.append((name, master, (int(x) / scale, int(y) / scale), orient))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="the top's sign-off folder, with report.json and drc/violations.txt")
    args = parser.parse_args()
    check = Check("drc")
    folder = args.signoff or os.path.join(args.build, "signoff", TOP)
    try:
        report_path = os.path.join(folder, "report.json")
        if not os.path.exists(report_path):
            raise CannotRun(f"{report_path} is missing")
        with open(report_path) as handle:
            report = json.load(handle)
        if "drc" not in report.get("checks", {}):
            raise CannotRun(f"{report_path} has no drc check")
        items = report["checks"]["drc"].get("items", [])
        rules = sorted(item["name"][len("rule/"):] for item in items
                       if item.get("status") == "fail" and item.get("name", "").startswith("rule/"))
        others = [item["name"] for item in items if item.get("status") == "fail" and not item.get("name", "").startswith("rule/")]
        for name in others:
            check.miss("drc_canterbury_ifr", f"the drc item {name} failed, which this check does not judge")
        check.say(f"{len(rules)} failed rules in {report_path}: {', '.join(rules) or 'none'}")

        # Pin strips of every SRAM in every partition copy, placed in the top
        strips = []
        top_parts = [c for c in read_components(os.path.join(args.build, TOP, "final.def")) if c[1] in PARTITIONS]
        if not top_parts:
            raise CannotRun("the top's final.def places no partition")
        lefs = {}
        for partition in sorted({c[1] for c in top_parts}):
            part_size, _ = read_lef(os.path.join(args.build, partition, "abstract", f"{partition}.lef"), partition, pins=False)
            srams = [c for c in read_components(os.path.join(args.build, partition, "final.def")) if c[1].startswith("fakeram")]
            for name, master, origin, orient in srams:
                if master not in lefs:
                    lefs[master] = read_lef(MACRO_LEF.format(master), master)
                size, layers = lefs[master]
                for layer, box in layers.items():
                    local = place_box(box, origin, size, orient)
                    for copy, _, part_origin, part_orient in (c for c in top_parts if c[1] == partition):
                        strips.append((layer, f"{copy}/{name}", place_box(local, part_origin, part_size, part_orient)))
        check.say(f"{len(strips)} pin strips of SRAMs in {len(top_parts)} partition copies")

        # Every marker of a failed rule must lie in a strip on the rule's layer
        violations = os.path.join(folder, "drc", "violations.txt")
        if not os.path.exists(violations):
            raise CannotRun(f"{violations} is missing")
        counted = 0
        with open(violations) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    raise CannotRun(f"cannot read line {number} of {violations}: {line.strip()}")
                rule, box = words[0], [float(value) for value in words[1:]]
                if rule not in rules:
                    continue
                counted += 1
                layer = rule.split(".")[0]
                homes = [where for strip_layer, where, strip in strips if strip_layer == layer and
                         strip[0] - MARGIN_UM <= box[0] and box[2] <= strip[2] + MARGIN_UM and
                         strip[1] - MARGIN_UM <= box[1] and box[3] <= strip[3] + MARGIN_UM]
                text = f"{rule} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})"
                if homes:
                    check.say(f"{text}: among the {layer} pins of {homes[0]}")
                else:
                    check.miss("drc_canterbury_ifr", f"{text}: at no SRAM's {layer} pins")
        missing = set(rules) - {line.split()[0] for line in open(violations) if line.split()}
        for rule in sorted(missing):
            raise CannotRun(f"{violations} has no marker of the failed rule {rule}")
        check.say(f"{counted} markers of the failed rules read")
    except CannotRun as error:
        check.cannot_run("drc_canterbury_ifr", str(error))
    except (OSError, ValueError, KeyError) as error:
        check.cannot_run("drc_canterbury_ifr", f"cannot read the input: {error}")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
