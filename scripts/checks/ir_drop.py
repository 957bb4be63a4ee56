#!/usr/bin/env python3
"""Static IR drop split between the levels."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

from common import PARTITIONS, ROOT, TOP, CannotRun, Check, load_config, routed_files

# Supply of the SS corner at which the block is signed off, and the total
# drop that the levels share on each rail
SUPPLY = 0.63
TOTAL_PCT = 3.0

# Input activity of the cells, in toggles per clock cycle. The bench's
# sustained workload fills both ring inputs every cycle with random data, so
# a data input toggles about every second cycle.
ACTIVITY = 0.5

# Side of the square fed at each point: the width of the top's M6 straps
# over a partition, and of the M9 straps under a bump
PARTITION_FEED_UM = 0.288
BUMP_FEED_UM = 1.6

NETS = ("VDD", "VSS")


# DEF reading

def def_statements(path, section):
    """The statements of one DEF section, each joined into a single string."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise CannotRun(f"{path} has no {section} section")
    raise CannotRun(f"{path}: {section} section has no end")


def def_header(path):
    units = die = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(numbers[:4])
            elif words[:1] in (["COMPONENTS"], ["VIAS"]):
                break
    if units is None or die is None:
        raise CannotRun(f"{path}: no UNITS or DIEAREA before the first section")
    return units, die


def def_via_layers(path):
    """Bottom and top routing layer of each via that the DEF defines."""
    layers = {}
    for statement in def_statements(path, "VIAS"):
        name = statement.split()[1]
        match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if match:
            layers[name] = (match.group(1), match.group(2))
            continue
        rectangles = re.findall(r"\+ RECT (M\d+)", statement)
        if len(set(rectangles)) != 2:
            raise CannotRun(f"{path}: cannot tell the layers of via {name}")
        layers[name] = tuple(sorted(set(rectangles), key=lambda layer: int(layer[1:])))
    return layers


def def_placements(path, master):
    """Instances of a master: name, x, y and orientation."""
    found = []
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in def_statements(path, "COMPONENTS"):
        match = pattern.match(statement)
        if match and match.group(2) == master:
            found.append((match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
    return found


def def_supply_vias(path, layers, bottom, top):
    """Places of the supply vias from one layer to the next, by net."""
    points = {net: [] for net in NETS}
    net = None
    inside = False
    via_point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+(\S+)\s*;?$")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == "SPECIALNETS"
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                return points
            if words[:1] == ["-"]:
                net = words[1]
                continue
            if not words or words[-1].rstrip(";") not in layers:
                continue
            match = via_point.search(line.rstrip())
            if not match:
                raise CannotRun(f"{path}: cannot read the via on line: {line.strip()}")
            if layers[match.group(3)] == (bottom, top) and net in points:
                points[net].append((int(match.group(1)), int(match.group(2))))
    raise CannotRun(f"{path} has no complete SPECIALNETS section")


def lef_size(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
    raise CannotRun(f"{path} has no SIZE")


def to_partition(x, y, origin_x, origin_y, orient, width, height):
    """A point of the top in the coordinates of a partition placed there."""
    dx = x - origin_x
    dy = y - origin_y
    if orient == "N":
        return dx, dy
    if orient == "FN":
        return width - dx, dy
    if orient == "FS":
        return dx, height - dy
    if orient == "S":
        return width - dx, height - dy
    raise CannotRun(f"orientation {orient} of a partition is not handled")


# Feed points

def top_grid_def(build):
    for stage in ("final", "2_pdn"):
        path = os.path.join(build, TOP, f"{stage}.def")
        if os.path.exists(path):
            return path
    raise CannotRun(f"the top's grid is needed for the partition's feed points, and {build}/{TOP} has no final.def "
                    "or 2_pdn.def")


def partition_sources(check, level, level_def, top_def, out):
    """Feed points of each placement of a partition: the top's M5 to M6 vias on its straps."""
    units, die = def_header(level_def)
    width = die[2] - die[0]
    height = die[3] - die[1]
    top_units, _ = def_header(top_def)
    if top_units != units:
        raise CannotRun(f"{top_def} and {level_def} have different DEF units")
    placed = lef_size(os.path.join(os.path.dirname(level_def), "abstract", f"{level}.lef"))
    if abs(placed[0] * units - width) > 1 or abs(placed[1] * units - height) > 1:
        raise CannotRun(f"{level_def} is {width / units} by {height / units} um, and the top places it as "
                        f"{placed[0]} by {placed[1]} um")
    check.say(f"reading the top's M5 to M6 supply vias in {top_def}")
    vias = def_supply_vias(top_def, def_via_layers(top_def), "M5", "M6")
    placements = def_placements(top_def, level)
    if not placements:
        raise CannotRun(f"{top_def} places no {level}")
    sets = []
    for name, origin_x, origin_y, orient in placements:
        directory = os.path.join(out, name)
        os.makedirs(directory, exist_ok=True)
        counts = []
        for net in NETS:
            inside = [to_partition(x, y, origin_x, origin_y, orient, width, height) for x, y in vias[net]
                      if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height]
            if not inside:
                raise CannotRun(f"no {net} via of the top lands on {name}")
            volts = SUPPLY if net == "VDD" else 0.0
            with open(os.path.join(directory, f"{net}.csv"), "w") as text:
                for x, y in inside:
                    text.write(f"{x / units:.3f},{y / units:.3f},{PARTITION_FEED_UM},{volts}\n")
            counts.append(f"{len(inside)} {net}")
        check.say(f"{name} ({orient}): {' and '.join(counts)} feed points where the top's M6 straps meet its M5 straps")
        sets.append((name, directory))
    return sets


def bump_sources(check, config, out):
    sources = config.get("power", {}).get("sources", {})
    directory = os.path.join(out, "bumps")
    os.makedirs(directory, exist_ok=True)
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise CannotRun(f"signoff/{TOP}.toml has no [power] sources.{net}; run make power-sources")
        volts = SUPPLY if net == "VDD" else 0.0
        with open(os.path.join(directory, f"{net}.csv"), "w") as text:
            for layer, x, y in points:
                text.write(f"{x:.3f},{y:.3f},{BUMP_FEED_UM},{volts}\n")
        layers = sorted({point[0] for point in points})
        check.say(f"{len(points)} {net} feed points on {', '.join(layers)} from signoff/{TOP}.toml")
    return [("bumps", directory)]


# Analysis

def run_analysis(check, level, files, sets, powers, args, out):
    config_sdc = os.path.join(ROOT, "constraints", f"{level}.func.sdc")
    environment = dict(os.environ)
    environment.update({
        "LEVEL": level,
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "BUILD_ROOT": args.build,
        "THREADS": str(args.threads),
        "PNR_HOOKS": os.path.join(ROOT, "tools", "hooks"),
        "CORNER": "SS",
        "DEF": files["def"],
        "SPEF": files["spef"],
        "SDC": config_sdc,
        "SUPPLY": str(SUPPLY),
        "ACTIVITY": str(ACTIVITY),
        "INST_POWER": " ".join(f"{master} {mw}" for master, mw in powers.items()),
        "SOURCES": " ".join(f"{label} {directory}" for label, directory in sets),
    })
    log = os.path.join(out, "ir_drop.log")
    check.say(f"running the grid analysis, log in {log}")
    command = ["openroad", "-no_splash", "-no_init", "-exit",
               os.path.join(ROOT, "flow", "scripts", "ir_drop.tcl")]
    with open(log, "w") as text:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            text.write(line)
            if line.startswith("ir: ") or "[ERROR" in line:
                print(line.rstrip(), flush=True)
        status = process.wait()
    if status != 0:
        raise CannotRun(f"the grid analysis ended with exit {status}; see {log}")
    return parse_log(log, sets)


def parse_log(log, sets):
    """Worst drop and power of each net and set of feed points, from the analysis log."""
    results = {}
    current = None
    figures = {}
    fields = {
        "Total power": "power_w",
        "Supply voltage": "supply_v",
        "Worstcase voltage": "worst_v",
        "Worstcase IR drop": "drop_v",
        "Percentage drop": "drop_pct",
    }
    with open(log) as text:
        for line in text:
            match = re.match(r"ir: solving (\S+) from (\S+)$", line.strip())
            if match:
                current = (match.group(2), match.group(1))
                figures = {}
                continue
            match = re.match(r"ir: solved (\S+) from (\S+)$", line.strip())
            if match:
                if set(figures) != set(fields.values()):
                    raise CannotRun(f"{log}: the report of {match.group(1)} from {match.group(2)} lacks "
                                    f"{sorted(set(fields.values()) - set(figures))}")
                results[current] = figures
                current = None
                continue
            if current and ":" in line:
                name, _, value = line.partition(":")
                if name.strip() in fields:
                    number = re.match(r"\s*(-?[\d.]+(?:e[-+]?\d+)?)", value)
                    if not number:
                        raise CannotRun(f"{log}: cannot read the line: {line.strip()}")
                    figures[fields[name.strip()]] = float(number.group(1))
    for label, _ in sets:
        for net in NETS:
            if (label, net) not in results:
                raise CannotRun(f"{log} has no solved report of {net} from {label}")
    return results


def read_voltages(path):
    """Voltage at each instance's supply terminal: instance, layer, x and y in microns, volts."""
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    columns = ("Instance", "Layer", "X location", "Y location", "Voltage")
    rows = []
    with open(path, newline="") as text:
        reader = csv.DictReader(text)
        if not reader.fieldnames or any(name not in reader.fieldnames for name in columns):
            raise CannotRun(f"{path}: expected the columns {', '.join(columns)}, found {reader.fieldnames}")
        for row in reader:
            try:
                rows.append((row["Instance"], row["Layer"], float(row["X location"]), float(row["Y location"]),
                             float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path}: cannot read the row {row}") from None
    if not rows:
        raise CannotRun(f"{path} holds no terminal")
    return rows


def worst_terminal(rows, net):
    """The terminal furthest from its rail's supply."""
    if net == "VDD":
        return min(rows, key=lambda row: row[4])
    return max(rows, key=lambda row: row[4])


# Levels

def check_partition(check, level, args):
    out = os.path.join(args.out, level)
    os.makedirs(out, exist_ok=True)
    files = routed_files(args.build, level)
    if not files:
        check.miss(f"ir_{level}", f"{level}: not routed, no final.def, final.v and final.spef in {args.build}/{level}")
        return
    config = load_config(level)
    limit_pct = config.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        raise CannotRun(f"signoff/{level}.toml has no [limits] ir_drop_pct")
    powers = dict(config.get("power", {}).get("macro_mw", {}))
    if not powers:
        raise CannotRun(f"signoff/{level}.toml has no [power] macro_mw")
    check.say(f"{level}: limit {limit_pct}% of {SUPPLY} V = {limit_pct * SUPPLY * 10:.2f} mV per rail, "
              f"SRAMs at {', '.join(f'{master} {mw} mW' for master, mw in powers.items())}, "
              f"cells at input activity {ACTIVITY}")
    sets = partition_sources(check, level, files["def"], top_grid_def(args.build), out)
    results = run_analysis(check, level, files, sets, powers, args, out)
    summary = {"level": level, "limit_pct": limit_pct, "power_mw": None, "sets": {}}
    for (label, net), figures in sorted(results.items()):
        drop_mv = figures["drop_v"] * 1e3
        percent = 100.0 * figures["drop_v"] / SUPPLY
        summary["power_mw"] = figures["power_w"] * 1e3
        summary["sets"].setdefault(label, {})[net] = drop_mv
        name, layer, x, y, _ = worst_terminal(read_voltages(os.path.join(out, label, f"{net}.voltage.csv")), net)
        text = (f"{level} fed as {label}: {net} drop {drop_mv:.3g} mV ({percent:.2f}%) at {x:.1f} {y:.1f} um "
                f"({name}), power {figures['power_w'] * 1e3:.1f} mW")
        if percent > limit_pct:
            check.miss(f"ir_{level}", f"{text}, over {limit_pct}%")
        else:
            check.say(f"{text}: within {limit_pct}%")
    with open(os.path.join(out, "result.json"), "w") as text:
        json.dump(summary, text, indent=1)
    check.say(f"{level}: figures written to {out}/result.json for the top's run")


def check_top(check, args):
    level = TOP
    out = os.path.join(args.out, level)
    os.makedirs(out, exist_ok=True)
    files = routed_files(args.build, level)
    if not files:
        check.miss(f"ir_{level}", f"{level}: not routed, no final.def, final.v and final.spef in {args.build}/{level}")
        return
    config = load_config(level)
    limit_pct = config.get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        raise CannotRun(f"signoff/{level}.toml has no [limits] ir_drop_pct")

    # Each partition draws the power of its own run, its SRAMs included
    powers = {}
    partitions = {}
    for partition in PARTITIONS:
        path = os.path.join(args.out, partition, "result.json")
        if not os.path.exists(path):
            raise CannotRun(f"{path} is missing: run the check of {partition} first")
        routed = routed_files(args.build, partition)
        if not routed or os.path.getmtime(path) < os.path.getmtime(routed["def"]):
            raise CannotRun(f"{path} is older than the routed {partition}: run the check of {partition} again")
        with open(path) as text:
            partitions[partition] = json.load(text)
        powers[partition] = partitions[partition]["power_mw"]
        check.say(f"{partition} draws {powers[partition]:.1f} mW, from its own run")
    check.say(f"{level}: limit {limit_pct}% of {SUPPLY} V per rail, and {TOTAL_PCT}% with the partitions' drops")
    sets = bump_sources(check, config, out)
    results = run_analysis(check, level, files, sets, powers, args, out)

    # Own drop over the top's cells, then the drop at each partition added to
    # the partition's own. The analysis draws a partition's whole power at one
    # node of its own, so that node reads lower than the grid around it and
    # the sum errs high.
    instances = {partition: [placement[0] for placement in def_placements(files["def"], partition)]
                 for partition in PARTITIONS}
    nodes = {name: re.compile(re.escape(name) + r"(_\d+)?") for names in instances.values() for name in names}
    check.say(f"{level}: note that each partition's power is drawn at a single node, so the drop at a partition "
              "is the drop at that node")
    for net in NETS:
        rows = read_voltages(os.path.join(out, "bumps", f"{net}.voltage.csv"))
        cells = [row for row in rows if not any(node.fullmatch(row[0]) for node in nodes.values())]
        name, layer, x, y, volts = worst_terminal(cells, net)
        drop_mv = (SUPPLY - volts) * 1e3 if net == "VDD" else volts * 1e3
        percent = drop_mv / (SUPPLY * 10)
        text = (f"{level}: {net} drop over its own cells {drop_mv:.2f} mV ({percent:.2f}%) at {x:.1f} {y:.1f} um "
                f"({name}); the analysis gives {results[('bumps', net)]['drop_v'] * 1e3:.2f} mV with the "
                f"partitions' nodes")
        if percent > limit_pct:
            check.miss(f"ir_{level}", f"{text}, over {limit_pct}%")
        else:
            check.say(f"{text}: within {limit_pct}%")
        for partition, names in instances.items():
            for name in names:
                volts = [row[4] for row in rows if nodes[name].fullmatch(row[0])]
                if not volts:
                    raise CannotRun(f"the analysis gives no {net} voltage at {name}")
                top_mv = (SUPPLY - min(volts)) * 1e3 if net == "VDD" else max(volts) * 1e3
                sets_of_partition = partitions[partition]["sets"]
                if name not in sets_of_partition:
                    raise CannotRun(f"the run of {partition} has no figures for {name}")
                own_mv = sets_of_partition[name][net]
                total_pct = 100.0 * (top_mv + own_mv) / (SUPPLY * 1e3)
                text = f"{name}: {net} {top_mv:.2f} mV at its node and {own_mv:.2f} mV inside, {total_pct:.2f}% in all"
                if total_pct > TOTAL_PCT:
                    check.miss(f"ir_{level}", f"{text}, over {TOTAL_PCT}%")
                else:
                    check.say(f"{text}: within {TOTAL_PCT}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=PARTITIONS + (TOP,))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "ir"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    check = Check("ir")
    try:
        if args.level == TOP:
            check_top(check, args)
        else:
            check_partition(check, args.level, args)
    except CannotRun as error:
        check.cannot_run(f"ir_{args.level}", str(error))
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
