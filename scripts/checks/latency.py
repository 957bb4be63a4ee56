#!/usr/bin/env python3
"""Uncontended latency of every bank, opcode and direction."""

import argparse
import os
import re
import sys

from common import CannotRun, Check

# Ring input pins to ack output pins, at eight data lanes
LIMIT_CYCLES = 14

BANKS = (0, 1, 2, 3)
OPCODES = ("fill", "update", "invalidate", "reserved")
DIRECTIONS = ("east", "west")

ROW = re.compile(r"^latency: (\d+) (\w+) (\w+) (-?\d+)$")
HEADER = "latency: bank opcode direction cycles"
FIGURE = re.compile(r"^FIGURE latency_cycles (-?\d+)$")
END = re.compile(r"^run latency: (\d+) cycles, (\d+) errors$")


def read_log(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing: run the bench (tb/run.sh) first")
    table = {}
    header = figure = end = verdict = None
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            line = line.rstrip("\n")
            if line == HEADER:
                header = number
            elif line.startswith("latency:"):
                match = ROW.match(line)
                if not match or header is None:
                    raise CannotRun(f"{path}, line {number}: cannot read {line!r}")
                bank, opcode, direction, cycles = match.groups()
                key = (int(bank), opcode, direction)
                if key[0] not in BANKS or opcode not in OPCODES or direction not in DIRECTIONS:
                    raise CannotRun(f"{path}, line {number}: unknown bank, opcode or direction in {line!r}")
                if key in table:
                    raise CannotRun(f"{path}, line {number}: bank {bank} {opcode} {direction} given twice")
                table[key] = int(cycles)
            elif FIGURE.match(line):
                figure = int(FIGURE.match(line).group(1))
            elif END.match(line):
                end = END.match(line).groups()
            elif line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
    if header is None:
        raise CannotRun(f"{path} has no latency table; is it the log of +test=latency?")
    if figure is None or end is None or verdict is None:
        raise CannotRun(f"{path} is cut short: no FIGURE latency_cycles, end of run or verdict line")
    return table, figure, end, verdict


def main():
    parser = argparse.ArgumentParser()
    default_log = os.path.join(os.environ.get("BENCH_BUILD", "/var/cache/canterbury-ifr/bench"), "test=latency.log")
    parser.add_argument("log", nargs="?", default=default_log)
    args = parser.parse_args()
    check = Check("latency")
    try:
        table, figure, end, verdict = read_log(args.log)
        check.say(f"read {len(table)} entries from {args.log} ({end[0]} cycles, {end[1]} errors, {verdict})")
        check.say(f"limit {LIMIT_CYCLES} cycles for every bank, opcode and direction")
        check.say(f"{'bank':<6}{'direction':<11}" + "".join(f"{opcode:>12}" for opcode in OPCODES))
        for bank in BANKS:
            for direction in DIRECTIONS:
                cells = [table.get((bank, opcode, direction)) for opcode in OPCODES]
                check.say(f"{bank:<6}{direction:<11}" + "".join(
                    f"{'absent' if value is None else value:>12}" for value in cells))
        for bank in BANKS:
            for opcode in OPCODES:
                for direction in DIRECTIONS:
                    cycles = table.get((bank, opcode, direction))
                    where = f"bank {bank} {opcode} {direction}"
                    if cycles is None:
                        check.miss("latency", f"{where}: absent from the table")
                    elif cycles < 0:
                        check.miss("latency", f"{where}: no ack came")
                    elif cycles > LIMIT_CYCLES:
                        check.miss("latency", f"{where}: {cycles} cycles, over {LIMIT_CYCLES}")
        # The bench gives 9999 as its figure when an ack never came
        worst = max(table.values(), default=None)
        if any(cycles < 0 for cycles in table.values()):
            worst = 9999
        if figure != worst:
            check.miss("latency", f"FIGURE latency_cycles {figure} differs from the table's worst {worst}")
        check.say(f"worst {worst} cycles, FIGURE latency_cycles {figure}")
    except CannotRun as error:
        check.cannot_run("latency", str(error))
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
