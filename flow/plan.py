#!/usr/bin/env python3
"""Die sizes of the partitions and the top from their synthesized netlists."""

import argparse
import os
import re
import sys

# Floorplan targets
UTILIZATION = 0.63
CHANNEL = 12.0
ASPECT = 1.5
KEEPOUT = 40.0
KEEPOUT_CENTRE = (0.6, 0.4)

# Rows shorter than this beside a macro get no tap cells.
MIN_BAND = 14.0

# Rows between the directory and the die's north edge, for the buffers of the
# core ports, whose pins lie on that edge over the directory.
PORT_STRIP = 2.16

# Rows between the keep-out and the directory, which carry the wires that
# pass north of the keep-out below M7.
KEEPOUT_CLEARANCE = 4.32

# The directory may fill up to this much of its die before the banks grow to
# make room for it.
DIR_MAX_UTILIZATION = 0.65

# Placement grid: heights in rows of 0.27 um that are also whole M4 pitches,
# widths in sites of 0.054 um that are also whole M5 and M7 pitches.
HEIGHT_STEP = 2.16
WIDTH_STEP = 1.728

# Macro columns: back-to-back pairs, two macros high. The bank's height is
# sized from two-high columns, so that the directory between the north banks
# clears the keep-out, though its floorplan places the macros in one data row
# and one row of check and tag macros.
BANK_COLUMNS = [("fakeram_256x128", 2), ("fakeram_256x128", 2), ("fakeram_256x64", 2)]
DIR_COLUMNS = [("fakeram_256x128", 2)] * 4

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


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
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(netlist):
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"plan: no cells found in {netlist}")
    return counts


def cell_areas(counts, sizes):
    """Standard-cell area after the scan swap, and macro area."""
    cells = 0.0
    macros = 0.0
    for name, count in counts.items():
        if name not in sizes:
            continue
        width, height = sizes[name]
        scan = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if scan:
            width, height = sizes[f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"]
        if name.startswith("fakeram"):
            macros += count * width * height
        else:
            cells += count * width * height
    missing = sorted(set(counts) - set(sizes))
    return cells, macros, missing


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(int(value / step + 1e-9) * step, 4)


def snap_up(value, step):
    steps = int(value / step)
    if steps * step < value - 1e-9:
        steps += 1
    return round(steps * step, 4)


def column_block(columns, sizes):
    width = sum(2 * sizes[name][0] for name, _ in columns)
    height = max(high * sizes[name][1] for name, high in columns)
    return width, height


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    with open(path, "w") as new:
        new.write(text)
    print(f"plan: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    report = []

    def say(line):
        print(line)
        report.append(line)

    # Partition areas at the starting utilization
    areas = {}
    for level, netlist in (("ifr_bank", args.bank), ("ifr_dir", args.dir)):
        cells, macros, missing = cell_areas(read_cells(netlist), sizes)
        if missing:
            sys.exit(f"plan: no LEF size for {', '.join(missing[:5])}")
        core = (cells + macros) / UTILIZATION
        areas[level] = core
        say(f"{level}: cells {cells:.0f} um2 with scan flops, macros {macros:.0f} um2, "
            f"core at {UTILIZATION:.0%} {core:.0f} um2")

    bank_columns_width, bank_columns_height = column_block(BANK_COLUMNS, sizes)
    dir_columns_width, dir_columns_height = column_block(DIR_COLUMNS, sizes)
    say(f"bank macro columns {bank_columns_width:.2f} x {bank_columns_height:.2f} um, "
        f"directory macro columns {dir_columns_width:.2f} x {dir_columns_height:.2f} um")

    # The channel between the north and south banks is the widest that keeps
    # the top's height on the row grid.
    middle_channel = round(int(CHANNEL / HEIGHT_STEP) * HEIGHT_STEP, 4)

    # Grow the bank's logic band until the directory, squeezed between the
    # north banks, clears the keep-out.
    best = None
    band = 0.0
    while band <= 120.0:
        if 0.0 < band < MIN_BAND:
            band += HEIGHT_STEP
            continue
        bank_height = snap_up(bank_columns_height + band, HEIGHT_STEP)
        bank_width = snap_up(areas["ifr_bank"] / bank_height, WIDTH_STEP)
        height = 2 * bank_height + middle_channel
        width = round(ASPECT * height, 4)
        dir_width = snap_up(width - 2 * bank_width - 2 * CHANNEL, 0.216)
        if dir_width < dir_columns_width + 5 * 2.0:
            band += HEIGHT_STEP
            continue
        dir_height = snap_up(areas["ifr_dir"] / dir_width, HEIGHT_STEP)
        keepout_top = KEEPOUT_CENTRE[1] * height + KEEPOUT / 2
        fit = snap_down(height - PORT_STRIP - keepout_top - KEEPOUT_CLEARANCE, HEIGHT_STEP)
        if fit < dir_height and areas["ifr_dir"] * UTILIZATION / (dir_width * fit) <= DIR_MAX_UTILIZATION:
            dir_height = fit
        dir_bottom = height - PORT_STRIP - dir_height
        dir_band = dir_height - dir_columns_height
        if dir_bottom >= keepout_top + KEEPOUT_CLEARANCE and dir_height >= dir_columns_height and \
                (dir_band == 0.0 or dir_band >= MIN_BAND):
            best = (band, bank_width, bank_height, width, height, dir_width, dir_height)
            break
        band += HEIGHT_STEP
    if best is None:
        sys.exit("plan: no bank band up to 120 um lets the directory clear the keep-out")

    # The top's width is exactly 1.5 heights, a whole number of sites. The
    # directory takes the width left over on the site grid, so the two
    # channels beside it come out a little under their limit.
    band, bank_width, bank_height, width, height, dir_width, dir_height = best
    side_channel = round((width - 2 * bank_width - dir_width) / 2, 4)
    keepout_x = KEEPOUT_CENTRE[0] * width
    keepout_y = KEEPOUT_CENTRE[1] * height
    region_height = height - PORT_STRIP - dir_height - side_channel

    say(f"bank die {bank_width:.3f} x {bank_height:.3f} um, "
        f"utilization {areas['ifr_bank'] * UTILIZATION / (bank_width * bank_height):.1%}")
    say(f"directory die {dir_width:.3f} x {dir_height:.3f} um "
        f"({dir_height - dir_columns_height:.2f} um logic band), "
        f"utilization {areas['ifr_dir'] * UTILIZATION / (dir_width * dir_height):.1%}")
    say(f"top die {width:.3f} x {height:.3f} um, aspect {width / height:.3f}, "
        f"channels {middle_channel:.3f} um between the north and south banks and {side_channel:.3f} um "
        f"beside the directory and the top region")
    say(f"keep-out {KEEPOUT:.0f} x {KEEPOUT:.0f} um centred at ({keepout_x:.2f}, {keepout_y:.2f}), "
        f"top edge {keepout_y + KEEPOUT / 2:.2f}, directory lower edge {height - PORT_STRIP - dir_height:.2f}, "
        f"{PORT_STRIP:.2f} um of rows above the directory for the core ports' buffers")
    say(f"top region {dir_width:.2f} x {region_height:.2f} um south of the directory")

    if args.top:
        cells, macros, missing = cell_areas(read_cells(args.top), sizes)
        region = dir_width * region_height - KEEPOUT * KEEPOUT
        say(f"canterbury_ifr: cells {cells:.0f} um2 with scan flops, "
            f"{cells / region:.1%} of the top region outside the keep-out")

    os.makedirs(args.out, exist_ok=True)
    write_if_changed(os.path.join(args.out, "ifr_bank.tcl"),
                     f"set die_width {bank_width}\nset die_height {bank_height}\n")
    # The keep-out's span along the directory's south edge, in the
    # directory's own coordinates, which its pins avoid.
    dir_left = bank_width + side_channel
    keepout_span = (round(keepout_x - KEEPOUT / 2 - dir_left, 3), round(keepout_x + KEEPOUT / 2 - dir_left, 3))
    write_if_changed(os.path.join(args.out, "ifr_dir.tcl"),
                     f"set die_width {dir_width}\nset die_height {dir_height}\n"
                     f"set keepout_span {{{keepout_span[0]} {keepout_span[1]}}}\n")
    write_if_changed(os.path.join(args.out, "canterbury_ifr.tcl"),
                     f"set die_width {width}\nset die_height {height}\n"
                     f"set middle_channel {middle_channel}\nset side_channel {side_channel}\n"
                     f"set port_strip {PORT_STRIP}\n"
                     f"set keepout {{{keepout_x - KEEPOUT / 2:.3f} {keepout_y - KEEPOUT / 2:.3f} "
                     f"{keepout_x + KEEPOUT / 2:.3f} {keepout_y + KEEPOUT / 2:.3f}}}\n")
    write_if_changed(os.path.join(args.out, "plan.txt"), "\n".join(report) + "\n")


if __name__ == "__main__":
    main()
