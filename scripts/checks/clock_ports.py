#!/usr/bin/env python3
"""Clock arrival at the port registers against the stated insertion delays."""

import argparse
import os
import statistics
import subprocess
import sys

from common import PARTITIONS, ROOT, TOP, CannotRun, Check, read_text_number, routed_files

CORNERS = ("SS", "TT", "FF")

# The port budgets leave 30 ps for the residual skew between a top register
# and a partition register after balancing. Each side takes half: a
# partition's port registers lie within 15 ps of its stated insertion delay,
# and the top's registers that face a partition within 15 ps of that
# partition's clock pin arrival plus its insertion delay.
OFFSET_LIMIT_PS = 15.0
SPREAD_LIMIT_PS = 2 * OFFSET_LIMIT_PS


def measure(check, level, files, args):
    """Run the timer once for each corner, side by side, and read what it wrote."""
    out = os.path.join(args.out, level)
    os.makedirs(out, exist_ok=True)
    runs = {}
    for corner in CORNERS:
        table = os.path.join(out, f"{corner}.tsv")
        log = os.path.join(out, f"{corner}.log")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ)
        environment.update({
            "LEVEL": level,
            "FLOW_DIR": os.path.join(ROOT, "flow"),
            "BUILD_ROOT": args.build,
            "CORNER": corner,
            "NETLIST": files["v"],
            "SPEF": files["spef"],
            "SDC": os.path.join(ROOT, "constraints", f"{level}.func.sdc"),
            "OUT": table,
        })
        command = ["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "checks", "clock_arrival.tcl")]
        check.say(f"{level} at {corner}: timing the routed netlist with its parasitics, log in {log}")
        runs[corner] = (subprocess.Popen(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT),
                        table, log)
        while sum(process.poll() is None for process, _, _ in runs.values()) >= args.jobs:
            next(process for process, _, _ in runs.values() if process.poll() is None).wait()
    tables = {}
    for corner, (process, table, log) in runs.items():
        status = process.wait()
        if status != 0:
            raise CannotRun(f"the timer ended with exit {status} at {corner}; see {log}")
        tables[corner] = read_table(table)
    return tables


def read_table(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    registers = []
    pins = []
    count = None
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "facing", "early_ps", "late_ps"]:
            raise CannotRun(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "end" and len(fields) == 2:
                    count = int(fields[1])
                elif fields[0] in ("register", "pin") and len(fields) == 5 and count is None:
                    row = (fields[1], fields[2], (float(fields[3]) + float(fields[4])) / 2)
                    (registers if fields[0] == "register" else pins).append(row)
                else:
                    raise ValueError
            except ValueError:
                raise CannotRun(f"{path}, line {number}: cannot read {line.strip()!r}") from None
    if count is None or count != len(registers):
        raise CannotRun(f"{path} is cut short: {len(registers)} registers, end line says {count}")
    if not registers:
        raise CannotRun(f"{path} holds no register")
    return registers, pins


def stated_insertion(build, partition, corner):
    return read_text_number(os.path.join(build, partition, "abstract", f"{partition}.{corner}.insertion"),
                            f"{partition} insertion delay at {corner}")


def clock_tree_stage(check, build, level):
    """The clock tree stage's own figure, which the views replace once the level is routed."""
    path = os.path.join(build, level, "insertion.txt")
    if os.path.exists(path):
        with open(path) as text:
            check.say(f"{level}: clock tree stage gave {text.read().strip()} ps ({path})")


def check_partition(check, level, args):
    files = routed_files(args.build, level)
    if not files:
        check.miss(f"clock_{level}", f"{level}: not routed, no final.v and final.spef in {args.build}/{level}")
        return
    clock_tree_stage(check, args.build, level)
    stated = {corner: stated_insertion(args.build, level, corner) for corner in CORNERS}
    view = os.path.join(args.build, level, "abstract", f"{level}.SS.insertion")
    if os.path.getmtime(view) < os.path.getmtime(files["v"]):
        check.say(f"{level}: note that the views were written before the routed netlist, so the top's tree may "
                  "assume other insertion delays than this layout gives")
    tables = measure(check, level, files, args)
    for corner in CORNERS:
        registers, _ = tables[corner]
        mean = statistics.fmean(arrival for _, _, arrival in registers)
        ports = [(arrival, name) for name, facing, arrival in registers if facing != "-"]
        if not ports:
            raise CannotRun(f"{level} at {corner}: no register lies on a port path")
        check.say(f"{level} at {corner}: stated insertion {stated[corner]:.1f} ps, mean of all "
                  f"{len(registers)} registers {mean:.1f} ps")
        low, high = min(ports), max(ports)
        spread = high[0] - low[0]
        check.say(f"{level} at {corner}: {len(ports)} port registers from {low[0]:.1f} to {high[0]:.1f} ps, "
                  f"mean {statistics.fmean(arrival for arrival, _ in ports):.1f} ps, spread {spread:.1f} ps")
        for arrival, name in (low, high):
            offset = arrival - stated[corner]
            text = f"{level} at {corner}: {name} at {arrival:.1f} ps, {offset:+.1f} ps from the stated insertion"
            if abs(offset) > OFFSET_LIMIT_PS:
                late = sum(1 for value, _ in ports if abs(value - stated[corner]) > OFFSET_LIMIT_PS)
                check.miss(f"clock_{level}", f"{text}, beyond {OFFSET_LIMIT_PS:.0f} ps ({late} port registers "
                           f"beyond)")
            else:
                check.say(f"{text}: within {OFFSET_LIMIT_PS:.0f} ps")
        if spread > SPREAD_LIMIT_PS:
            check.miss(f"clock_{level}", f"{level} at {corner}: port register spread {spread:.1f} ps, over "
                       f"{SPREAD_LIMIT_PS:.0f} ps")


def check_top(check, args):
    level = TOP
    files = routed_files(args.build, level)
    if not files:
        check.miss(f"clock_{level}", f"{level}: not routed, no final.v and final.spef in {args.build}/{level}")
        return
    clock_tree_stage(check, args.build, level)
    tables = measure(check, level, files, args)
    for corner in CORNERS:
        registers, pins = tables[corner]
        mean = statistics.fmean(arrival for _, _, arrival in registers)
        check.say(f"{level} at {corner}: mean of all {len(registers)} top registers {mean:.1f} ps")
        if not pins:
            raise CannotRun(f"{level} at {corner}: no partition clock pin was timed")
        for instance, partition, pin_arrival in pins:
            insertion = stated_insertion(args.build, partition, corner)
            target = pin_arrival + insertion
            facing = [(arrival - target, name) for name, sides, arrival in registers
                      if instance in sides.split(",")]
            if not facing:
                raise CannotRun(f"{level} at {corner}: no top register faces {instance}")
            check.say(f"{level} at {corner}: {instance} clock pin at {pin_arrival:.1f} ps, with its "
                      f"{insertion:.1f} ps insertion {target:.1f} ps; {len(facing)} top registers face it, "
                      f"from {min(facing)[0]:+.1f} to {max(facing)[0]:+.1f} ps")
            for offset, name in (min(facing), max(facing)):
                text = f"{level} at {corner}: {name} at {offset:+.1f} ps from {instance}'s registers"
                if abs(offset) > OFFSET_LIMIT_PS:
                    check.miss(f"clock_{level}", f"{text}, beyond {OFFSET_LIMIT_PS:.0f} ps")
                else:
                    check.say(f"{text}: within {OFFSET_LIMIT_PS:.0f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=PARTITIONS + (TOP,))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "clock"))
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    check = Check("clock")
    try:
        if args.level == TOP:
            check_top(check, args)
        else:
            check_partition(check, args.level, args)
    except CannotRun as error:
        check.cannot_run(f"clock_{args.level}", str(error))
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
