#!/usr/bin/env python3
# Route and slack gate

import argparse
import fnmatch
import os
import re
import sys

# The ECO times the functional mode at these corners, and its last report
# gives the worst of them without naming the corner. A row keyed by item
# therefore lists a figure only when it matches the sign-off item at every
# one of them (hold/func/SS and hold/func/FF for hold).
MODE = "func"
CORNERS = ("SS", "FF")

SECTION = "eco: routed timing after the ECO"
FIGURES = {
    "setup": ("wns", re.compile(r"^wns max (-?\d+(?:\.\d+)?)$")),
    "hold": ("worst slack", re.compile(r"^worst slack min (-?\d+(?:\.\d+)?)$")),
}


class CannotRun(Exception):
    pass


def read_pending(path):
    """Keys of the rows in the pending list."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    rows = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.append(words[0])
    return rows


def slack_rows(rows, level, kind):
    """Rows that list a level's setup or hold slack: the sign-off check whole
    or by item, or the flow's own figure (eco_setup_LEVEL, eco_hold_LEVEL)
    where sign-off meets it."""
    items = [f"{kind}/{MODE}/{corner}" for corner in CORNERS]
    found = [key for key in rows if key == f"eco_{kind}_{level}"]
    for key in rows:
        parts = key.split(":", 2)
        if len(parts) < 2 or parts[1] != "slack" or not fnmatch.fnmatchcase(level, parts[0]):
            continue
        if len(parts) == 2 or all(fnmatch.fnmatchcase(item, parts[2]) for item in items):
            found.append(key)
    return found


def read_eco_figures(path):
    """Setup and hold slack in ps from the last timing report of an ECO log."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path, errors="replace") as text:
        lines = [line.rstrip("\n") for line in text]
    starts = [number for number, line in enumerate(lines) if line.strip() == SECTION]
    if not starts:
        raise CannotRun(f"{path} has no line '{SECTION}'")
    section = lines[starts[-1] + 1:]

    # Take each figure from exactly one line of the report
    figures = {}
    for kind, (prefix, pattern) in FIGURES.items():
        found = [line.strip() for line in section if line.strip().startswith(prefix)]
        if not found:
            raise CannotRun(f"{path} has no {kind} figure ('{prefix} ...') after '{SECTION}'")
        if len(found) > 1:
            raise CannotRun(f"{path} has {len(found)} {kind} figures after '{SECTION}'")
        match = pattern.match(found[0])
        if not match:
            raise CannotRun(f"{path}: cannot read the {kind} figure in '{found[0]}'")
        figures[kind] = match.group(1)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold each level's route and its slack after the ECO to the pending list.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--routed", required=True, help="folder with a file for each level whose route targets were made")
    parser.add_argument("--route-status", type=int, required=True, help="exit code of the route")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    misses = []
    errors = []
    try:
        rows = read_pending(args.pending)
    except CannotRun as error:
        print(f"check_route: CANNOT RUN: {error}", flush=True)
        return 2

    # Each level's route, then its slack
    unrouted = 0
    for level in args.levels:
        final_def = os.path.join(args.build, level, "final.def")
        if not os.path.exists(os.path.join(args.routed, level)):
            state = "its route targets failed"
        elif not os.path.exists(final_def):
            state = f"its route targets were made but {final_def} is missing"
        else:
            state = None
        if state:
            unrouted += 1
            if f"route_{level}" in rows:
                print(f"check_route: {level}: not routed, {state}; listed as route_{level}", flush=True)
            else:
                print(f"check_route: {level}: MISS not routed, {state}; route_{level} is not listed", flush=True)
                misses.append(f"route_{level}")
            continue
        print(f"check_route: {level}: routed", flush=True)

        log = os.path.join(args.build, level, "logs", "eco.log")
        try:
            figures = read_eco_figures(log)
        except CannotRun as error:
            print(f"check_route: {level}: CANNOT RUN: {error}", flush=True)
            errors.append(level)
            continue
        for kind, figure in figures.items():
            # A figure printed as -0.0 is still below zero
            if not figure.startswith("-"):
                print(f"check_route: {level}: {kind} slack {figure} ps after the ECO", flush=True)
                continue
            listed = slack_rows(rows, level, kind)
            if listed:
                print(f"check_route: {level}: {kind} slack {figure} ps after the ECO; listed as {', '.join(listed)}",
                      flush=True)
            else:
                print(f"check_route: {level}: MISS {kind} slack {figure} ps after the ECO; "
                      f"no row {level}:slack, {level}:slack:{kind}/... or eco_{kind}_{level} is listed", flush=True)
                misses.append(f"{level} {kind}")

    # A route that failed must show at some level
    if args.route_status != 0 and not unrouted:
        print(f"check_route: CANNOT RUN: the route exited {args.route_status} with every level's targets made",
              flush=True)
        errors.append("route")

    if errors:
        print(f"check_route: FAIL: {len(errors)} could not be read, {len(misses)} missed", flush=True)
        return 2
    if misses:
        print(f"check_route: FAIL: {len(misses)} missed ({', '.join(misses)})", flush=True)
        return 1
    print("check_route: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
