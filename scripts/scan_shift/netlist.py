# Gate netlist and Liberty reader

import gzip
import hashlib
import json
import os
import re
import sys
import time
from collections import defaultdict


class NetlistError(Exception):
    pass


# Tokens of a structural netlist, where any other character stops the read
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire"}


# Name of a net or instance as written, without a needless escape
def canonical(token):
    if token.startswith("\\"):
        bare = token[1:]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", bare):
            return bare
        return token
    return token


# Bits of a sized constant, most significant first
def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return ["1'b1" if value >> i & 1 else "1'b0" for i in reversed(range(32))]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if any(c in "xz?" for c in digits):
            raise NetlistError(f"decimal constant with x or z: {text}")
        value = int(digits)
        bits = ["1" if value >> i & 1 else "0" for i in reversed(range(width))]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(["x" if digit == "x" else "z"] * step)
            else:
                bits.extend(format(int(digit, 16), f"0{step}b"))
        bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return ["1'b" + bit for bit in bits]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins  # pin name -> list of bit nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []  # (left bit, right bit) of assign statements

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]

    # Every port bit with its direction, in declaration order
    def bits(self):
        for port in self.port_order:
            for bit in self.port_bits(port):
                yield bit, self.directions[port]


# Modification time and hash of a file, for the record of a run
def identify(path):
    try:
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:16]
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    return f"modified {stamp}, sha256 {digest}"


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# Read a structural Verilog netlist into modules by name
def read_netlist(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")

    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            raise NetlistError(f"{path}:{line_of(text, match.start())}: unexpected character {match.group()!r}")
        if kind == "directive":
            word = match.group().split()[0]
            if word not in ("`timescale", "`celldefine", "`endcelldefine", "`default_nettype"):
                raise NetlistError(f"{path}:{line_of(text, match.start())}: directive {word} not handled")
            continue
        tokens.append((kind, match.group(), match.start()))
    return Parser(path, text, tokens).modules()


class Parser:
    def __init__(self, path, text, tokens):
        self.path = path
        self.text = text
        self.tokens = tokens
        self.index = 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line_of(self.text, position)}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, len(self.text))
        return self.tokens[self.index]

    def take(self, value=None):
        kind, text, _ = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if value is not None and text != value:
            self.fail(f"expected {value!r}, found {text!r}")
        self.index += 1
        return text

    def identifier(self):
        kind, text, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {text!r}")
        self.index += 1
        return canonical(text)

    def number(self):
        kind, text, _ = self.peek()
        if kind != "number" or "'" in text:
            self.fail(f"expected a number, found {text!r}")
        self.index += 1
        return int(text)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take() != "module":
                self.index -= 1
                self.fail("expected 'module'")
            module = self.module()
            if module.name in found:
                self.fail(f"module {module.name} defined twice")
            found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.fail("module parameters not handled")
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] in DECLARATIONS:
                    self.declaration(module, header=True)
                else:
                    module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                break
            if word in DECLARATIONS:
                self.declaration(module)
                self.take(";")
            elif word == "assign":
                self.assign(module)
            elif self.peek()[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(f"statement not handled: {word!r}")
        for port in module.port_order:
            if port not in module.directions:
                self.fail(f"port {port} of {module.name} has no direction")
        return module

    def bounds(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module, header=False):
        kind = self.take()
        if kind != "wire" and self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] in ("reg", "signed", "tri", "supply0", "supply1"):
            self.fail(f"declaration keyword {self.peek()[1]!r} not handled")
        bounds = self.bounds() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if kind != "wire":
                module.directions[name] = kind
                if header:
                    module.port_order.append(name)
            if bounds is not None:
                module.ranges[name] = bounds
            if header:
                return
            if self.peek()[1] != ",":
                return
            self.take(",")

    # Bits of a net expression, most significant first
    def expression(self, module):
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and "'" not in self.peek()[1] and self.tokens[self.index + 1][1] == "{":
                    self.fail("replication not handled")
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        module.aliases.extend(zip(left, right))

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.identifier()
        if self.peek()[1] == "[":
            self.fail("instance arrays not handled")
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.fail(f"connection by order in {name} not handled")
                self.take(".")
                pin = self.identifier()
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if pin in pins:
                    self.fail(f"pin {pin} of {name} connected twice")
                pins[pin] = bits
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            text = self.take()
            depth += {"(": 1, ")": -1}.get(text, 0)


# Liberty groups and attributes
LIBERTY_TOKEN = re.compile(r"""
    ^[ \t]*(?:
        (?P<group>[A-Za-z_][A-Za-z0-9_]*)[ \t]*\((?P<argument>[^()\n]*)\)[ \t]*\{
      | (?P<close>\})
      | (?P<key>[A-Za-z_][A-Za-z0-9_]*)[ \t]*:[ \t]*(?P<value>"[^"\n]*"|[^;\n]*?)[ \t]*;
    )
  | (?P<tail>";[ \t]*\})
""", re.X | re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None  # "ff" or "latch"
        self.next_state = ""
        self.clocked_on = ""
        self.state_names = []
        self.clock_gate = False
        self.gate_pins = {}  # clock, enable, test -> pin

    def save(self):
        return {"directions": self.directions, "functions": self.functions, "sequential": self.sequential,
                "next_state": self.next_state, "clocked_on": self.clocked_on,
                "state_names": self.state_names, "clock_gate": self.clock_gate, "gate_pins": self.gate_pins}

    @classmethod
    def load(cls, name, fields):
        cell = cls(name)
        for key, value in fields.items():
            setattr(cell, key, value)
        return cell

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return self.sequential
        inputs = [p for p, d in self.directions.items() if d == "input"]
        outputs = [p for p, d in self.directions.items() if d == "output"]
        if not inputs and not outputs:
            return "physical"
        if not inputs and len(outputs) == 1:
            value = self.functions.get(outputs[0], "").strip('"').strip()
            if value in ("0", "1"):
                return "tie" + value
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "").strip('"').replace(" ", "")
            pin = inputs[0]
            if function in (pin, f"({pin})"):
                return "buffer"
            if function in (f"!{pin}", f"(!{pin})", f"{pin}'", f"!({pin})"):
                return "inverter"
        return "logic"


LIBERTY_CACHE_FORMAT = 2


# Cells of Liberty files, cached while the files keep their size and time
def read_liberty(paths, cache=None):
    stamp = [LIBERTY_CACHE_FORMAT]
    for path in paths:
        try:
            status = os.stat(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        stamp.append([os.path.abspath(path), status.st_size, status.st_mtime_ns])
    if cache and os.path.exists(cache):
        with open(cache) as handle:
            saved = json.load(handle)
        if saved.get("stamp") == stamp:
            return {name: Cell.load(name, fields) for name, fields in saved["cells"].items()}
    cells = parse_liberty(paths)
    if cache:
        os.makedirs(os.path.dirname(os.path.abspath(cache)), exist_ok=True)
        with open(cache + ".tmp", "w") as handle:
            json.dump({"stamp": stamp, "cells": {name: cell.save() for name, cell in cells.items()}}, handle)
        os.replace(cache + ".tmp", cache)
    return cells


def parse_liberty(paths):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        stack = []
        cell = None
        pin = None
        count = 0
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                group, argument = match.group("group"), match.group("argument").strip().strip('"')
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                    count += 1
                elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = argument
                elif group in ("ff", "latch") and cell is not None and len(stack) == 3:
                    cell.sequential = group
                    cell.state_names = [name.strip() for name in argument.split(",")]
            elif match.group("close") or match.group("tail"):
                if not stack:
                    raise NetlistError(f"{path}:{line_of(text, match.start())}: unbalanced braces")
                group = stack.pop()
                if group in ("pin", "bus") and len(stack) == 2:
                    pin = None
                if group == "cell" and len(stack) == 1:
                    cell = None
            else:
                key, value = match.group("key"), match.group("value").strip().strip('"')
                if cell is None:
                    continue
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif depth == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell.gate_pins["clock"] = pin
                    elif key == "clock_gate_enable_pin" and value == "true":
                        cell.gate_pins["enable"] = pin
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.gate_pins["test"] = pin
                elif depth == 3 and stack[-1] == "ff":
                    if key == "next_state":
                        cell.next_state = value
                    elif key == "clocked_on":
                        cell.clocked_on = value
        if stack:
            raise NetlistError(f"{path}: unbalanced braces at the end")
        if not count:
            raise NetlistError(f"{path}: no cell")
    return cells


# Bit-level connectivity of one module
class Design:

    def __init__(self, module, cells, submodules=None):
        self.module = module
        self.cells = cells
        self.submodules = submodules or {}
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.ports = dict(module.bits())
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.set_driver(net, ("port", bit))
            elif direction == "output":
                self.sinks[net].append(("port", bit))
            else:
                raise NetlistError(f"inout port {bit} not handled")
        self.instances = {}
        self.physical = set()
        unknown = set()
        for instance in module.instances:
            if instance.name in self.instances:
                raise NetlistError(f"instance {instance.name} appears twice")
            directions = self.pin_directions(instance.master)
            if directions is None:
                # Skip fillers and taps, which have no Liberty view
                if not instance.pins:
                    self.physical.add(instance.master)
                else:
                    unknown.add(instance.master)
                continue
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
                for index, bit in enumerate(bits):
                    reference = (instance.name, pin, index)
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    if direction == "output":
                        self.set_driver(net, reference)
                    elif direction == "input":
                        self.sinks[net].append(reference)
                    else:
                        raise NetlistError(f"{instance.name}: pin {pin} is {direction}")
        if unknown:
            raise NetlistError("no Liberty cell or module for " + ", ".join(sorted(unknown)))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def set_driver(self, net, reference):
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {reference}")
        self.driver[net] = reference

    def pin_directions(self, master):
        if master in self.cells:
            return self.cells[master].directions
        if master in self.submodules:
            sub = self.submodules[master]
            return {port: sub.directions[port] for port in sub.port_order}
        return None

    def kind(self, instance_name):
        master = self.instances[instance_name].master
        if master in self.cells:
            return self.cells[master].kind()
        return "module"

    def net(self, instance_name, pin, index=0):
        bits = self.instances[instance_name].pins.get(pin)
        if not bits or index >= len(bits):
            return None
        return self.find(bits[index])

    # Input and output pin of a buffer or inverter
    def single_pins(self, instance_name):
        cell = self.cells[self.instances[instance_name].master]
        source = next(p for p, d in cell.directions.items() if d == "input")
        target = next(p for p, d in cell.directions.items() if d == "output")
        return source, target

    # Port or tie behind buffers, inverters and clock gates. Where the path
    # stops elsewhere, the origin is None and the reason takes the place of
    # the gates passed.
    def root(self, net, through_gates=True, limit=256):
        inversions = 0
        gates = []
        for _ in range(limit):
            if net is None:
                return None, inversions, "unconnected pin"
            if net.startswith("1'b"):
                return net, inversions, gates
            reference = self.driver.get(net)
            if reference is None:
                return None, inversions, f"net {net} has no driver"
            if reference[0] == "port":
                return reference[1], inversions, gates
            name = reference[0]
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                source, _ = self.single_pins(name)
                net = self.net(name, source)
                inversions += kind == "inverter"
            elif kind in ("tie0", "tie1"):
                return "1'b" + kind[-1], inversions, gates
            elif kind == "clock_gate" and through_gates:
                gates.append(name)
                net = self.net(name, self.cells[self.instances[name].master].gate_pins["clock"])
            else:
                return None, inversions, f"net {net} is driven by {name} ({self.instances[name].master})"
        return None, inversions, f"more than {limit} stages"


def progress(message):
    print(message, flush=True)
    sys.stdout.flush()


# Value of a Liberty function for the given pin values
def evaluate(expression, values):
    return function_tree(expression, lambda kind, *parts: OPERATIONS[kind](values, *parts))


# A Liberty function as a Verilog expression
def to_verilog(expression):
    return function_tree(expression, lambda kind, *parts: VERILOG[kind](*parts))


OPERATIONS = {
    "not": lambda values, a: not a,
    "and": lambda values, a, b: a and b,
    "xor": lambda values, a, b: a != b,
    "or": lambda values, a, b: a or b,
    "constant": lambda values, text: text == "1",
    "pin": lambda values, name: bool(values[name]) if name in values else missing_value(name),
}

VERILOG = {
    "not": lambda a: f"~{a}",
    "and": lambda a, b: f"({a} & {b})",
    "xor": lambda a, b: f"({a} ^ {b})",
    "or": lambda a, b: f"({a} | {b})",
    "constant": lambda text: f"1'b{text}",
    "pin": lambda name: name,
}


def missing_value(name):
    raise NetlistError(f"no value for {name!r}")


# Read a Liberty function, building each operation with build()
def function_tree(expression, build):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*&+|^()']|\d", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            value = build("not", primary())
        elif token == "(":
            value = either()
            if peek() != ")":
                raise NetlistError(f"unbalanced function {expression!r}")
            take()
        elif token in ("0", "1"):
            value = build("constant", token)
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            value = build("pin", token)
        else:
            raise NetlistError(f"cannot read function {expression!r}")
        while peek() == "'":
            take()
            value = build("not", value)
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = build("and", value, primary())
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = build("xor", value, product())
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = build("or", value, exclusive())
        return value

    result = either()
    if position != len(tokens):
        raise NetlistError(f"cannot read function {expression!r}")
    return result


# Cells that can change a scan output in shift. The data and enable pins of
# flops and clock gates are left out, because the scan enable deselects them.
# kept_inputs_of gives the input ports that the cone of each instantiated
# module reaches.
def shift_cone(design, kept_inputs_of=None, scan_out="scan_out"):
    kept_inputs_of = kept_inputs_of or {}
    followed = {}
    for name, cell in design.cells.items():
        kind = cell.kind()
        if kind == "ff":
            followed[name] = {pin for pin in ("SI", "SE") if pin in cell.directions}
            followed[name] |= set(re.findall(r"\w+", cell.clocked_on or "")) & set(cell.directions)
        elif kind == "clock_gate":
            followed[name] = {cell.gate_pins.get("clock"), cell.gate_pins.get("test")} - {None}
    kept = {}
    reached = set()
    queue = [design.find(bit) for bit in design.module.port_bits(scan_out)] if scan_out in design.module.directions else []
    queue += [design.net(name, pin) for name, instance in design.instances.items()
              if instance.master in followed and design.kind(name) == "ff" for pin in followed[instance.master]]
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        reference = design.driver.get(net)
        if reference is None:
            continue
        if reference[0] == "port":
            reached.add(reference[1].split("[")[0])
            continue
        name = reference[0]
        if name in kept:
            continue
        instance = design.instances[name]
        if instance.master in followed:
            pins = followed[instance.master]
        elif instance.master in kept_inputs_of:
            pins = kept_inputs_of[instance.master]
        else:
            directions = design.pin_directions(instance.master)
            pins = {pin for pin in instance.pins if directions.get(pin) == "input"}
        kept[name] = pins
        for pin in pins:
            for bit in instance.pins.get(pin, []):
                queue.append(design.find(bit) if not bit.startswith("1'b") else bit)
    return kept, reached


def written_name(name):
    return name + " " if name.startswith("\\") else name


# Module with the kept instances and every port, unfollowed inputs tied low
def write_module(path, design, kept, note):
    module = design.module
    instances = [design.instances[name] for name in kept]
    used = set()
    lines = [f"// {note}", f"module {module.name} ({', '.join(written_name(p) for p in module.port_order)});"]
    for port in module.port_order:
        bounds = module.ranges.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"    {module.directions[port]}{width} {written_name(port)};")
    body = []
    for instance in instances:
        connections = []
        directions = design.pin_directions(instance.master)
        for pin, bits in instance.pins.items():
            if bits and directions.get(pin) == "input" and pin not in kept[instance.name]:
                connections.append(f".{pin}({len(bits)}'b0)")
                continue
            for bit in bits:
                used.add(bit)
            if not bits:
                value = ""
            elif len(bits) == 1:
                value = written_name(bits[0])
            else:
                value = "{" + ", ".join(written_name(bit) for bit in bits) + "}"
            connections.append(f".{pin}({value})")
        body.append(f"    {instance.master} {written_name(instance.name)} (" + ", ".join(connections) + ");")
    for left, right in module.aliases:
        used.update((left, right))
        body.append(f"    assign {written_name(left)} = {written_name(right)};")
    vectors = set()
    scalars = set()
    for bit in used:
        if bit.startswith("1'b"):
            continue
        base = bit.split("[")[0] if not bit.startswith("\\") and "[" in bit else bit
        if base in module.directions:
            continue
        if base in module.ranges:
            vectors.add(base)
        elif "[" in bit and not bit.startswith("\\"):
            raise NetlistError(f"{module.name}: bit {bit} of an undeclared vector")
        else:
            scalars.add(bit)
    for name in sorted(vectors):
        msb, lsb = module.ranges[name]
        lines.append(f"    wire [{msb}:{lsb}] {written_name(name)};")
    for name in sorted(scalars):
        lines.append(f"    wire {written_name(name)};")
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
