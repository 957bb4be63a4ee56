#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import ast
import glob
import os
import re
import sys

# Starting utilization of the partitions, and the band that a placed partition may read. The floor allows for the die
# being snapped up to the placement grid; the ceiling for the buffers, taps and scan flops added after sizing.
UTILIZATION = 63.0
UTILIZATION_BAND = (60.0, 75.0)

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
KEEPOUT_SIZE = 40.0
KEEPOUT_CENTRE = (0.6, 0.4)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CHANNEL_MAX = 12.0

# A macro's pins must face rows at least this wide, where the registers and hold buffers of its pins stand.
PIN_CHANNEL_MIN = 5.0

# Mirrored macros stand back to back, at most this far apart. The placer may shift a mirrored macro by half a
# track to keep its pins on the tracks.
PAIR_GAP_MAX = 2.0
PAIR_SHIFT_MAX = 0.1
# Widest channel across which two macros facing each other count as a pair, in um
PAIR_FACE_MAX = 20.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "canterbury_ifr": {"top_layer": "M7", "supply_layers": ["M8", "M9"], "chains": 13},
    "ifr_bank": {"top_layer": "M5", "supply_layers": [], "chains": 2},
    "ifr_dir": {"top_layer": "M5", "supply_layers": [], "chains": 2},
}

PARTITIONS = ("ifr_bank", "ifr_dir")

# Top pin edges
PIN_EDGES = [
    (r"(ring_e_in|ring_w_out|ack_e_in|ack_w_out)_", "W"),
    (r"(ring_w_in|ring_e_out|ack_w_in|ack_e_out)_", "E"),
    (r"core\d_", "N"),
    (r"(apb_|scan_|test_mode$|clk$|rst_n$|pclk$|preset_n$|stop_id)", "S"),
]

ORIENT_MAP = {
    "N": lambda dx, dy: (dx, dy),
    "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx),
    "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy),
    "FS": lambda dx, dy: (dx, -dy),
    "FW": lambda dx, dy: (dy, dx),
    "FE": lambda dx, dy: (-dy, -dx),
}


class CannotRun(Exception):
    pass


def say(level, check, verdict, detail=""):
    text = f"check_targets: {level}: {check}: {verdict}"
    if detail:
        text += f" ({detail})"
    print(text, flush=True)


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise CannotRun(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = {}


def read_lefs(paths):
    masters = {}
    vias = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing LEF {path}")
        master = None
        pin = None
        via = None
        port_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif key == "VIA" and master is None and len(words) > 1:
                    via = words[1]
                    vias[via] = set()
                elif via and key == "LAYER":
                    vias[via].add(words[1])
                elif via and key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.cls = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                    master.pin_boxes[pin] = []
                elif pin and key == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin and key == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin and key == "LAYER":
                    port_layer = words[1]
                elif pin and key == "RECT":
                    numbers = [float(w) for w in words[1:] if w not in (";", "MASK") and not w.isalpha()][-4:]
                    master.pin_boxes[pin].append((port_layer, numbers))
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters, vias


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*(?=-|\Z)", body) if s.strip()]


class Design:
    pass


def parse_points(tokens, start):
    # Points and vias of one wire from tokens[start:], up to the next '+', 'NEW' or end.
    items = []
    i = start
    last = [None, None]
    while i < len(tokens) and tokens[i] not in ("+", "NEW"):
        token = tokens[i]
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = [x, y]
            items.append(("point", x, y))
            i = close + 1
        elif token in ("MASK", "STYLE", "TAPER", "TAPERRULE"):
            i += 2 if token != "TAPER" else 1
        elif token == "RECT":
            close = tokens.index(")", i)
            i = close + 1
        elif token == "VIRTUAL":
            i += 1
        else:
            items.append(("via", token))
            i += 1
    return items, i


def parse_wiring(tokens, vias, special):
    # (layer, x1, y1, x2, y2) for each segment and each via of one net.
    shapes = []
    i = 0
    while i < len(tokens):
        if tokens[i] in ("ROUTED", "FIXED", "COVER", "NEW") and i + 1 < len(tokens):
            layer = tokens[i + 1]
            i += 2
            if special and i < len(tokens) and re.fullmatch(r"\d+", tokens[i]):
                i += 1
            while i < len(tokens) and tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            items, i = parse_points(tokens, i)
            previous = None
            for item in items:
                if item[0] == "point":
                    if previous is not None:
                        shapes.append((layer, previous[0], previous[1], item[1], item[2]))
                    previous = (item[1], item[2])
                else:
                    if item[1] not in vias:
                        raise CannotRun(f"via {item[1]} has no definition")
                    metals = sorted((m for m in vias[item[1]] if m in LAYER_ORDER), key=LAYER_ORDER.index)
                    if previous is not None:
                        for metal in metals:
                            shapes.append((metal, previous[0], previous[1], previous[0], previous[1]))
                    others = [m for m in metals if m != layer]
                    if others:
                        layer = others[0]
        else:
            i += 1
    return shapes


def read_def(path, masters, vias):
    if not os.path.isfile(path):
        raise CannotRun(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise CannotRun("DEF has no UNITS or DIEAREA")
    design.dbu = int(units.group(1))
    corners = [tuple(int(v) for v in pair) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [c[0] for c in corners]
    ys = [c[1] for c in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    # Read rows
    design.rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, _, nx, ny, sx, sy = match.groups()
        x, y, nx, ny, sx, sy = int(x), int(y), int(nx), int(ny), int(sx), int(sy)
        design.rows.append((x, y, x + nx * max(sx, 1), y + ny * max(sy, 1)))

    # Read generated vias
    for statement in def_statements(text, "VIAS") or []:
        name = statement.split()[1]
        vias[name] = set(re.findall(r"\b(M\d|Pad)\b", statement))

    # Read components
    design.components = {}
    statements = def_statements(text, "COMPONENTS")
    if statements is None:
        raise CannotRun("DEF has no COMPONENTS section")
    for statement in statements:
        tokens = statement.split()
        name, master = tokens[1], tokens[2]
        if master not in masters:
            raise CannotRun(f"no LEF for {master} ({name})")
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design.components[name] = {
            "master": master,
            "placed": placed is not None,
            "x": int(placed.group(2)) if placed else 0,
            "y": int(placed.group(3)) if placed else 0,
            "orient": placed.group(4) if placed else "N",
        }

    # Read pins
    design.pins = {}
    for statement in def_statements(text, "PINS") or []:
        tokens = statement.split()
        name = tokens[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT", statement):
            layers = re.findall(r"\+\s+LAYER\s+(\w+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                                r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            for layer, x1, y1, x2, y2 in layers:
                if not placed:
                    continue
                box = orient_box((int(x1), int(y1), int(x2), int(y2)), placed.group(4))
                px, py = int(placed.group(2)), int(placed.group(3))
                shapes.append((layer, box[0] + px, box[1] + py, box[2] + px, box[3] + py))
        design.pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }

    # Read blockages
    design.placement_blockages = []
    design.routing_blockages = []
    for statement in def_statements(text, "BLOCKAGES") or []:
        rects = [tuple(int(v) for v in r) for r in
                 re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layer = re.match(r"-\s+LAYER\s+(\w+)", statement)
        if layer:
            design.routing_blockages += [(layer.group(1), r) for r in rects]
        elif re.match(r"-\s+PLACEMENT", statement):
            if "SOFT" in statement or "PARTIAL" in statement:
                continue
            design.placement_blockages += rects

    # Read nets
    design.nets = {}
    design.wires = []
    for statement in def_statements(text, "NETS") or []:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        plus = tokens.index("+") if "+" in tokens else len(tokens)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", " ".join(tokens[2:plus]))
        design.nets[name] = connections
        for shape in parse_wiring(tokens[plus:], vias, special=False):
            design.wires.append((name, shape))
    design.special_wires = []
    for statement in def_statements(text, "SPECIALNETS") or []:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[1]
        for shape in parse_wiring(tokens, vias, special=True):
            design.special_wires.append((name, shape))
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+RECT\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            design.special_wires.append((name, (layer, int(x1), int(y1), int(x2), int(y2))))
    return design


def orient_box(box, orient):
    # A shape in a pin's own frame, turned as the pin is.
    x1, y1, x2, y2 = box
    corners = [ORIENT_MAP[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def footprint(component, masters, dbu):
    master = masters[component["master"]]
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def is_physical(master):
    return master.cls.startswith("CORE") and any(word in master.cls for word in ("SPACER", "ENDCAP")) or \
        re.match(r"(FILLER|DECAP)", master.name) is not None


def is_block(master):
    return master.cls.startswith("BLOCK")


def is_flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master.name) is not None


def is_scan_flop(master):
    return master.name.startswith("SDF")


# Checks

def check_utilization(level, design, masters, misses):
    if level not in PARTITIONS:
        return
    dbu2 = design.dbu * design.dbu
    rows = design.rows
    if not rows:
        raise CannotRun("DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu2
    used = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if is_physical(master):
            continue
        used += master.width * master.height
    value = 100.0 * used / core_area
    low, high = UTILIZATION_BAND
    detail = f"{value:.1f}% of a {core_area:.0f} um2 core, start {UTILIZATION:.0f}%, band {low:.0f} to {high:.0f}%"
    if low <= value <= high:
        say(level, "utilization", "ok", detail)
    else:
        say(level, "utilization", "MISS", detail)
        misses.append("utilization")


def check_aspect(level, design, misses):
    if level in PARTITIONS:
        return
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    aspect = width / height
    detail = f"{width / design.dbu:.3f} x {height / design.dbu:.3f} um, aspect {aspect:.3f}"
    if abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE:
        say(level, "die aspect", "ok", detail)
    else:
        say(level, "die aspect", "MISS", detail)
        misses.append("die aspect")


def keepout_box(design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    half = KEEPOUT_SIZE * design.dbu / 2
    cx = design.die[0] + KEEPOUT_CENTRE[0] * width
    cy = design.die[1] + KEEPOUT_CENTRE[1] * height
    return (round(cx - half), round(cy - half), round(cx + half), round(cy + half))


def check_keepout(level, design, masters, misses):
    if level in PARTITIONS:
        return
    box = keepout_box(design)
    slack = round(0.05 * design.dbu)
    where = f"({box[0] / design.dbu:.2f}, {box[1] / design.dbu:.2f}) to ({box[2] / design.dbu:.2f}, {box[3] / design.dbu:.2f})"
    found = []

    # Require a hard placement blockage and routing blockages on M1 to M6
    if not any(contains(rect, box, slack) for rect in design.placement_blockages):
        found.append("no hard placement blockage covers it")
    for layer in KEEPOUT_LAYERS:
        if not any(l == layer and contains(rect, box, slack) for l, rect in design.routing_blockages):
            found.append(f"no {layer} routing blockage covers it")

    # Look for cells inside
    inside = [name for name, c in design.components.items()
              if c["placed"] and overlap(footprint(c, masters, design.dbu), box)]
    if inside:
        found.append(f"{len(inside)} instances inside, first {inside[0]}")

    # Look for wires inside
    for kind, wires in (("signal", design.wires), ("supply", design.special_wires)):
        crossing = [(net, shape) for net, shape in wires
                    if shape[0] in KEEPOUT_LAYERS and segment_enters(shape, box)]
        if crossing:
            net, shape = crossing[0]
            found.append(f"{len(crossing)} {kind} wire pieces on M1 to M6 inside, first {net} on {shape[0]}")

    if found:
        say(level, "keep-out", "MISS", f"{where}: " + "; ".join(found))
        misses.append("keep-out")
    else:
        say(level, "keep-out", "ok", f"{where}, blocked on M1 to M6, empty")


def segment_enters(shape, box):
    _, x1, y1, x2, y2 = shape
    lo_x, hi_x = min(x1, x2), max(x1, x2)
    lo_y, hi_y = min(y1, y2), max(y1, y2)
    return lo_x < box[2] and hi_x > box[0] and lo_y < box[3] and hi_y > box[1] or \
        (box[0] < x1 < box[2] and box[1] < y1 < box[3])


def pin_edge(design, shapes):
    x = sum((s[1] + s[3]) / 2 for s in shapes) / len(shapes)
    y = sum((s[2] + s[4]) / 2 for s in shapes) / len(shapes)
    distances = {"W": x - design.die[0], "E": design.die[2] - x, "S": y - design.die[1], "N": design.die[3] - y}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def expected_direction(name):
    match = re.match(r"(ring|ack)_[ew]_(in|out)_(\w+)", name)
    if not match:
        return None
    side, field = match.group(2), match.group(3)
    inward = (side == "in") != field.startswith("credit")
    return "INPUT" if inward else "OUTPUT"


def check_pins(level, design, misses):
    top_layer = layer_index(LEVELS[level]["top_layer"])
    found = []
    counted = {}
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            found.append(f"{name} is not placed")
            continue
        high = [s[0] for s in pin["shapes"] if layer_index(s[0]) > top_layer]
        if high:
            found.append(f"{name} on {high[0]}, above {LEVELS[level]['top_layer']}")
        edge, distance = pin_edge(design, pin["shapes"])
        if distance > design.dbu:
            found.append(f"{name} lies {distance / design.dbu:.1f} um inside the die edge")
        if level in PARTITIONS:
            continue
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            found.append(f"{name} has no edge rule")
            continue
        counted[wanted] = counted.get(wanted, 0) + 1
        if edge != wanted:
            found.append(f"{name} on the {edge} edge, wanted {wanted}")
        direction = expected_direction(name)
        if direction and pin["direction"] != direction:
            found.append(f"{name} is {pin['direction'] or 'without direction'}, wanted {direction}")
    sides = ", ".join(f"{side} {count}" for side, count in sorted(counted.items()))
    if found:
        say(level, "pins", "MISS", f"{len(found)} misses, first: " + "; ".join(found[:6]))
        misses.append("pins")
    else:
        say(level, "pins", "ok", f"{len(design.pins)} pins on the die edge" + (f", {sides}" if sides else ""))


def pin_side_vector(master, pins=None):
    # Mean offset of a master's signal pins from its centre, in its own frame.
    points = []
    for pin, boxes in master.pin_boxes.items():
        if master.pins[pin]["use"] in ("POWER", "GROUND") or (pins and not re.match(pins, pin)):
            continue
        for _, (x1, y1, x2, y2) in boxes:
            points.append(((x1 + x2) / 2 - master.width / 2, (y1 + y2) / 2 - master.height / 2))
    if not points:
        raise CannotRun(f"{master.name} has no signal pin shapes in its LEF")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def facing(vector):
    dx, dy = vector
    if abs(dx) >= abs(dy):
        return "E" if dx > 0 else "W"
    return "N" if dy > 0 else "S"


def check_sram_orientation(level, design, masters, misses):
    if level not in PARTITIONS:
        return
    dbu = design.dbu
    macros = {name: c for name, c in design.components.items() if is_block(masters[c["master"]])}
    if not macros:
        raise CannotRun("no macros in the DEF")
    boxes = {name: footprint(c, masters, dbu) for name, c in macros.items()}
    found = []
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        side = facing(ORIENT_MAP[component["orient"]](*pin_side_vector(master)))
        box = boxes[name]
        if side in ("N", "S"):
            found.append(f"{name} turned {component['orient']}, pins face {side}")
            continue

        # Find the mirrored partner, back to back behind the macro or face to face across its channel
        partner = None
        for other, other_box in boxes.items():
            if other == name or macros[other]["master"] != component["master"]:
                continue
            if abs(other_box[1] - box[1]) > PAIR_SHIFT_MAX * dbu:
                continue
            behind = other_box[0] - box[2] if side == "W" else box[0] - other_box[2]
            ahead = box[0] - other_box[2] if side == "W" else other_box[0] - box[2]
            if 0 <= behind <= PAIR_GAP_MAX * dbu or PIN_CHANNEL_MIN * dbu <= ahead <= PAIR_FACE_MAX * dbu:
                partner = other
        if partner is None:
            found.append(f"{name} has no mirrored partner behind it or across its channel")
        else:
            partner_side = facing(ORIENT_MAP[macros[partner]["orient"]](*pin_side_vector(masters[macros[partner]["master"]])))
            if partner_side == side:
                found.append(f"{name} and {partner} are not mirrored")

        # Look for room in front of the pins
        reach = PIN_CHANNEL_MIN * dbu
        front = (box[0] - reach, box[1], box[0], box[3]) if side == "W" else (box[2], box[1], box[2] + reach, box[3])
        if front[0] < design.die[0] or front[2] > design.die[2]:
            found.append(f"{name} faces the die edge")
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(front, other_box)]
        if blocked:
            found.append(f"{name} faces {blocked[0]} closer than {PIN_CHANNEL_MIN:.0f} um")
    if found:
        say(level, "macro orientation", "MISS", f"{len(found)} misses, first: " + "; ".join(found[:6]))
        misses.append("macro orientation")
    else:
        say(level, "macro orientation", "ok", f"{len(macros)} SRAMs in mirrored pairs, pins facing "
            f"at least {PIN_CHANNEL_MIN:.0f} um of logic")


def check_partitions(level, design, masters, misses):
    if level in PARTITIONS:
        return
    dbu = design.dbu
    parts = {name: c for name, c in design.components.items() if c["master"] in PARTITIONS}
    banks = sorted(name for name, c in parts.items() if c["master"] == "ifr_bank")
    dirs = [name for name, c in parts.items() if c["master"] == "ifr_dir"]
    if len(banks) != 4 or len(dirs) != 1:
        raise CannotRun(f"expected 4 ifr_bank and 1 ifr_dir instances, found {len(banks)} and {len(dirs)}")
    boxes = {name: footprint(c, masters, dbu) for name, c in parts.items()}
    die_centre = ((design.die[0] + design.die[2]) / 2, (design.die[1] + design.die[3]) / 2)
    found = []

    # Face bank ports to the centre and directory core ports north
    for name in banks:
        box = boxes[name]
        offset = ORIENT_MAP[parts[name]["orient"]](*pin_side_vector(masters["ifr_bank"], r"(in_|done_|dbg_)"))
        toward = (die_centre[0] - (box[0] + box[2]) / 2, die_centre[1] - (box[1] + box[3]) / 2)
        if offset[0] * toward[0] + offset[1] * toward[1] <= 0:
            found.append(f"{name} ports face away from the die centre ({parts[name]['orient']})")
    core_side = facing(ORIENT_MAP[parts[dirs[0]]["orient"]](*pin_side_vector(masters["ifr_dir"], r"core_")))
    if core_side != "N":
        found.append(f"{dirs[0]} core ports face {core_side}")

    # Measure the channels of the plan: north banks to south banks, directory to north banks, and partitions to the
    # die edges that they stand on
    widths = []
    by_height = sorted(banks, key=lambda name: boxes[name][1] + boxes[name][3])
    south, north = by_height[:2], by_height[2:]
    gaps = []
    for upper in north:
        lower = max(south, key=lambda name: min(boxes[name][2], boxes[upper][2]) - max(boxes[name][0], boxes[upper][0]))
        gaps.append((upper, lower, boxes[upper][1] - boxes[lower][3]))
        side = dirs[0]
        if boxes[upper][2] <= boxes[side][0]:
            gaps.append((upper, side, boxes[side][0] - boxes[upper][2]))
        else:
            gaps.append((side, upper, boxes[upper][0] - boxes[side][2]))
    for name in banks:
        box = boxes[name]
        centre_x = (box[0] + box[2]) / 2
        gaps.append((name, "the die edge", box[0] - design.die[0] if centre_x < die_centre[0] else design.die[2] - box[2]))
        gaps.append((name, "the die edge", box[1] - design.die[1] if name in south else design.die[3] - box[3]))
    gaps.append((dirs[0], "the north edge", design.die[3] - boxes[dirs[0]][3]))
    for a, b, gap in gaps:
        widths.append(gap / dbu)
        if gap < 0:
            found.append(f"{a} overlaps {b}")
        elif gap > CHANNEL_MAX * dbu:
            found.append(f"channel {a} to {b} is {gap / dbu:.2f} um")

    if found:
        say(level, "partitions", "MISS", f"{len(found)} misses, first: " + "; ".join(found[:6]))
        misses.append("partitions")
    else:
        say(level, "partitions", "ok", f"bank ports face the centre, directory core ports north, "
            f"{len(widths)} gaps of {min(widths):.2f} to {max(widths):.2f} um")


def check_layers(level, design, misses):
    top = LEVELS[level]["top_layer"]
    found = []
    signal_high = [(net, s[0]) for net, s in design.wires if layer_index(s[0]) > layer_index(top)]
    if signal_high:
        found.append(f"{len(signal_high)} signal wire pieces above {top}, first {signal_high[0][0]} on {signal_high[0][1]}")
    supply_layers = LEVELS[level]["supply_layers"]
    limit = supply_layers[-1] if supply_layers else top
    supply_high = [(net, s[0]) for net, s in design.special_wires if layer_index(s[0]) > layer_index(limit)]
    if supply_high:
        found.append(f"supply {supply_high[0][0]} on {supply_high[0][1]}, above {limit}")
    used = {s[0] for _, s in design.special_wires}
    for layer in supply_layers:
        if layer not in used:
            found.append(f"no supply wiring on {layer}")
    routed = "routed" if design.wires else "not routed yet"
    if found:
        say(level, "layers", "MISS", "; ".join(found))
        misses.append("layers")
    else:
        say(level, "layers", "ok", f"signals up to {top}, supplies up to {limit}, {routed}")


# Scan

def net_index(design):
    # Each (instance, pin) or port to its net.
    index = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            index[(instance, pin)] = net
    return index


def signal_inputs(master):
    return [p for p, info in master.pins.items() if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]


def signal_outputs(master):
    return [p for p, info in master.pins.items() if info["direction"] == "OUTPUT" and info["use"] not in ("POWER", "GROUND")]


def clock_root(design, masters, pins_to_net, drivers, instance, pin, limit=64):
    # The port at the head of a clock pin's buffer chain, through buffers, inverters and clock gates.
    for _ in range(limit):
        net = pins_to_net.get((instance, pin))
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = masters[design.components[instance]["master"]]
        inputs = signal_inputs(master)
        if "CLK" in inputs:
            pin = "CLK"
        elif len(inputs) == 1:
            pin = inputs[0]
        else:
            return None
    return None


def check_scan(level, design, masters, misses):
    pins_to_net = net_index(design)
    drivers = {}
    loads = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = design.pins.get(pin, {}).get("direction", "")
                role = "driver" if direction == "INPUT" else "load"
            else:
                master = masters[design.components[instance]["master"]]
                role = "driver" if master.pins.get(pin, {}).get("direction") == "OUTPUT" else "load"
            if role == "driver":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    flops = {name for name, c in design.components.items() if is_flop(masters[c["master"]])}
    plain = sorted(name for name in flops if not is_scan_flop(masters[design.components[name]["master"]]))
    found = []
    if plain:
        found.append(f"{len(plain)} flops without scan, first {plain[0]}")

    # Follow each chain from scan_in[k] to scan_out[k]
    chains = LEVELS[level]["chains"]
    on_chain = {}
    partitions_used = {}
    for k in range(chains):
        start = f"scan_in[{k}]"
        if start not in design.pins:
            found.append(f"no port {start}")
            continue
        net = pins_to_net.get(("PIN", start))
        members = []
        domains = set()
        crossed = []
        end = None
        for _ in range(len(design.components) + 2):
            if net is None:
                break
            reached = []
            frontier = [net]
            seen = set()
            while frontier:
                current = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in loads.get(current, []):
                    if instance == "PIN":
                        if pin.startswith("scan_out"):
                            reached.append(("port", pin))
                        continue
                    component = design.components[instance]
                    master = masters[component["master"]]
                    if is_flop(master) and pin == "SI":
                        reached.append(("flop", instance))
                    elif component["master"] in PARTITIONS and pin.startswith("scan_in"):
                        reached.append(("partition", instance, pin))
                    elif not is_flop(master) and not is_block(master) and len(signal_inputs(master)) == 1:
                        for output in signal_outputs(master):
                            following = pins_to_net.get((instance, output))
                            if following:
                                frontier.append(following)
            if len(reached) != 1:
                what = "ends nowhere" if not reached else f"forks into {len(reached)} places"
                found.append(f"chain {k} {what} after {len(members)} flops")
                break
            target = reached[0]
            if target[0] == "port":
                end = target[1]
                break
            if target[0] == "partition":
                instance, pin = target[1], target[2]
                crossed.append(instance)
                net = pins_to_net.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            instance = target[1]
            if instance in on_chain:
                found.append(f"chain {k} revisits {instance}")
                break
            on_chain[instance] = k
            members.append(instance)
            domains.add(clock_root(design, masters, pins_to_net, drivers, instance, "CLK"))
            output = next((p for p in ("QN", "Q") if (instance, p) in pins_to_net), None)
            net = pins_to_net.get((instance, output)) if output else None
        if end is None:
            if not any(f.startswith(f"chain {k} ") for f in found):
                found.append(f"chain {k} does not reach a scan output")
            continue
        if end != f"scan_out[{k}]":
            found.append(f"chain {k} ends on {end}")
        if None in domains:
            found.append(f"chain {k} has a flop whose clock could not be traced")
        if len(domains - {None}) > 1:
            found.append(f"chain {k} mixes clocks {', '.join(sorted(d for d in domains if d))}")
        if crossed and (members or len(set(crossed)) > 1):
            found.append(f"chain {k} mixes partitions {', '.join(sorted(set(crossed)))} with {len(members)} top flops")
        for instance in crossed:
            partitions_used.setdefault(instance, []).append(k)
        say(level, f"scan chain {k}", "traced",
            f"{len(members)} flops" + (f" on {', '.join(sorted(d for d in domains if d))}" if members else "") +
            (f", through {', '.join(crossed)}" if crossed else ""))

    missing = sorted(name for name in flops if name not in on_chain)
    if missing:
        found.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    if found:
        say(level, "scan", "MISS", f"{len(found)} misses, first: " + "; ".join(found[:6]))
        misses.append("scan")
    else:
        say(level, "scan", "ok", f"{len(flops)} scan flops on {chains} chains, each in one domain and level")


# Settings

def read_tcl_settings(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing settings file {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_plan_constants(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing floorplan planner {path}")
    constants = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"([A-Z_]+)\s*=\s*(.+?)\s*$", line)
            if match:
                try:
                    constants[match.group(1)] = ast.literal_eval(match.group(2))
                except (ValueError, SyntaxError):
                    pass
    return constants


def check_settings(level, flow_dir, misses):
    found = []

    # Compare the planner's floorplan figures with the targets
    plan = read_plan_constants(os.path.join(flow_dir, "plan.py"))
    wanted = {"UTILIZATION": UTILIZATION / 100, "ASPECT": ASPECT, "KEEPOUT": KEEPOUT_SIZE, "KEEPOUT_CENTRE": KEEPOUT_CENTRE}
    for name, value in wanted.items():
        if name not in plan:
            raise CannotRun(f"the planner sets no {name}")
        if plan[name] != value:
            found.append(f"planner {name} is {plan[name]}, wanted {value}")
    if "CHANNEL" not in plan:
        raise CannotRun("the planner sets no CHANNEL")
    if plan["CHANNEL"] > CHANNEL_MAX:
        found.append(f"planner CHANNEL is {plan['CHANNEL']} um, over {CHANNEL_MAX:.0f}")

    # Compare the level's routing layers and scan chains
    setup = read_tcl_settings(os.path.join(flow_dir, level, "setup.tcl"))
    for name in ("max_layer", "scan_chains"):
        if name not in setup:
            raise CannotRun(f"{level} setup sets no {name}")
    if setup["max_layer"] != LEVELS[level]["top_layer"]:
        found.append(f"max_layer is {setup['max_layer']}, wanted {LEVELS[level]['top_layer']}")
    chains = re.findall(r"\{(\w+)\s+\{([\d\s]*)\}\}", setup["scan_chains"])
    if not chains:
        raise CannotRun(f"can't read scan_chains {setup['scan_chains']}")
    indices = [int(k) for _, bits in chains for k in bits.split()]
    if len(indices) != len(set(indices)):
        found.append(f"scan_chains lists a chain twice: {setup['scan_chains']}")
    own = set(range(LEVELS[level]["chains"] - len(indices), LEVELS[level]["chains"]))
    if set(indices) != own:
        found.append(f"scan_chains uses chains {sorted(indices)}, wanted {sorted(own)}")
    clocks = {clock for clock, _ in chains}
    allowed = {"clk", "pclk"} if level not in PARTITIONS else {"clk"}
    if not clocks <= allowed:
        found.append(f"scan_chains names clocks {sorted(clocks - allowed)}")

    detail = f"max_layer {setup['max_layer']}, chains {setup['scan_chains']}, utilization {plan['UTILIZATION']}, " \
        f"channel {plan['CHANNEL']} um"
    if found:
        say(level, "settings", "MISS", "; ".join(found))
        misses.append("settings")
    else:
        say(level, "settings", "ok", detail)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", default=None,
                        help="LEF files beyond the platform's; at the top, the partition abstracts in build/ by default")
    parser.add_argument("--flow", default="flow", help="the flow's settings folder")
    args = parser.parse_args()

    misses = []
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CannotRun("FLOW_HOME is not set, so the platform LEFs can't be found")
        lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
        if not lefs:
            raise CannotRun("no platform LEFs under FLOW_HOME")
        tech = [path for path in lefs if "tech" in os.path.basename(path)]
        extra = args.lef
        if extra is None:
            extra = [] if args.level in PARTITIONS else [f"build/{p}/abstract/{p}.lef" for p in PARTITIONS]
        lefs = tech + [path for path in lefs if path not in tech] + extra

        # Read the views
        print(f"check_targets: {args.level}: reading {len(lefs)} LEFs and {args.def_file}", flush=True)
        masters, vias = read_lefs(lefs)
        design = read_def(args.def_file, masters, vias)
        print(f"check_targets: {args.level}: {len(design.components)} instances, {len(design.pins)} pins, "
              f"{len(design.nets)} nets", flush=True)

        # Run the checks
        check_settings(args.level, args.flow, misses)
        check_utilization(args.level, design, masters, misses)
        check_aspect(args.level, design, misses)
        check_keepout(args.level, design, masters, misses)
        check_pins(args.level, design, misses)
        check_sram_orientation(args.level, design, masters, misses)
        check_partitions(args.level, design, masters, misses)
        check_layers(args.level, design, misses)
        check_scan(args.level, design, masters, misses)
    except CannotRun as error:
        print(f"check_targets: {args.level}: CANNOT RUN: {error}", flush=True)
        return 2

    if misses:
        print(f"check_targets: {args.level}: FAIL ({', '.join(misses)})", flush=True)
        return 1
    print(f"check_targets: {args.level}: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
