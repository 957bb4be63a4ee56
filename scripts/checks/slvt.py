#!/usr/bin/env python3
"""SLVT share of the cells at every level."""

import argparse
import os
import re
import sys

from common import LEVELS, PARTITIONS, ROOT, TOP, CannotRun, Check

sys.path.insert(0, os.path.join(ROOT, "flow"))
import cells  # noqa: E402  (the counts of runs/cells.txt)

LIMIT_PCT = 35.0

DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(.*\)$", re.DOTALL)


def last_netlist(build, level):
    for stage in ("final", "3_place"):
        path = os.path.join(build, level, f"{stage}.v")
        if os.path.exists(path):
            return path
    raise CannotRun(f"{level} has neither final.v nor 3_place.v in {build}/{level}")


def instances_by_master(netlist):
    """Every statement of the netlist read as a declaration or an instance, and the instances counted."""
    with open(netlist) as text:
        body = text.read()
    body = re.sub(r"/\*.*?\*/", " ", body, flags=re.DOTALL)
    body = re.sub(r"//[^\n]*", " ", body)
    counts = {}
    modules = 0
    for statement in body.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first == "module":
            modules += 1
        if first in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CannotRun(f"{netlist}: cannot read the statement {statement[:120]!r}")
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if modules != 1:
        raise CannotRun(f"{netlist} holds {modules} modules, expected one flat module")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--lef", nargs="+", help="cell LEFs, by default the platform's three flavours")
    args = parser.parse_args()
    check = Check("slvt")
    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        lefs = [os.path.join(flow_home, "platforms", "asap7", "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef")
                for tag in ("L", "R", "SL")]
    try:
        for lef in lefs:
            if not os.path.exists(lef):
                raise CannotRun(f"{lef} is missing")
        sizes = cells.read_sizes(lefs)
        check.say(f"limit {LIMIT_PCT:.0f}% of the cells at every level, fillers and taps left out")
        totals = {}
        for level in LEVELS:
            try:
                netlist = last_netlist(args.build, level)
                figures = cells.count(netlist, sizes)
                masters = instances_by_master(netlist)
            except CannotRun as error:
                check.cannot_run(f"slvt_{level}", str(error))
                continue
            if figures["unknown"]:
                check.cannot_run(f"slvt_{level}", f"{netlist}: cells without a LEF size: {figures['unknown'][:5]}")
                continue
            counted = sum(number for master, number in masters.items() if not cells.PHYSICAL.match(master))
            if counted != figures["cells"] + figures["macros"] or not figures["cells"]:
                check.cannot_run(f"slvt_{level}", f"{netlist}: {counted} instances read statement by statement, "
                                 f"{figures['cells'] + figures['macros']} counted line by line")
                continue
            share = {vt: 100.0 * figures[vt] / figures["cells"] for vt in ("L", "R", "SL")}
            text = (f"{level} ({os.path.relpath(netlist, args.build)}): {figures['cells']} cells, "
                    f"LVT {share['L']:.1f}%, RVT {share['R']:.1f}%, SLVT {share['SL']:.1f}% ({figures['SL']} of them)")
            if share["SL"] > LIMIT_PCT:
                check.miss(f"slvt_{level}", f"{text}, over {LIMIT_PCT:.0f}%")
            else:
                check.say(f"{text}: within {LIMIT_PCT:.0f}%")
            totals[level] = (figures, masters)

        # The whole block, with each partition counted once for each instance at the top
        if len(totals) == len(LEVELS):
            top_figures, top_masters = totals[TOP]
            all_cells = top_figures["cells"]
            slvt_cells = top_figures["SL"]
            for partition in PARTITIONS:
                copies = top_masters.get(partition, 0)
                if not copies:
                    raise CannotRun(f"the top's netlist has no instance of {partition}")
                all_cells += copies * totals[partition][0]["cells"]
                slvt_cells += copies * totals[partition][0]["SL"]
            share = 100.0 * slvt_cells / all_cells
            text = f"whole block: {all_cells} cells, SLVT {share:.1f}% ({slvt_cells} of them)"
            if share > LIMIT_PCT:
                check.miss("slvt_block", f"{text}, over {LIMIT_PCT:.0f}%")
            else:
                check.say(f"{text}: within {LIMIT_PCT:.0f}%")
        else:
            check.say("whole block: not counted, since a level could not be read")
    except CannotRun as error:
        check.cannot_run("slvt_block", str(error))
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
