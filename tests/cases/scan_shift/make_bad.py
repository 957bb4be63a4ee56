#!/usr/bin/env python3
# Faulty copies of a gate netlist for the netlist checks

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts", "scan_shift"))

from netlist import read_netlist  # noqa: E402


# An instance or net name as the netlist writes it
def written(name):
    return name + " " if name.startswith("\\") else name


# A name in the text, escaped or not
def name_pattern(name):
    return r"\\?" + re.escape(name.lstrip("\\")) + r"(?=[\s(])"


# Connect one pin of one instance to another net
def replace_pin(text, instance, pin, net):
    pattern = re.compile(r"(^\s*\w+\s+" + name_pattern(instance.name) + r"\s*\()(.*?)(\)\s*;)", re.S | re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"bad: instance {instance.name} not found in the text")
    body, count = re.subn(r"\.\s*" + pin + r"\s*\(([^()]*)\)", lambda _: f".{pin}({written(net)})", match.group(2))
    if count != 1:
        raise SystemExit(f"bad: pin {pin} of {instance.name} not found")
    return text[:match.start(2)] + body + text[match.end(2):]


def replace_master(text, instance, master):
    pattern = re.compile(r"^(\s*)" + re.escape(instance.master) + r"(\s+" + name_pattern(instance.name) + r"\s*\()", re.M)
    text, count = pattern.subn(lambda found: found.group(1) + master + found.group(2), text, count=1)
    if count != 1:
        raise SystemExit(f"bad: instance {instance.name} not found in the text")
    return text


# Take one flop off its chain: its successor's SI joins its own SI net,
# so the chain branches there and the flop drives no scan input.
def broken_link(module, text):
    flops = [i for i in module.instances if i.master.startswith("SDFH")]
    by_output = {i.pins["QN"][0]: i for i in flops if i.pins.get("QN")}
    pairs = [(i, by_output[i.pins["SI"][0]]) for i in flops if i.pins.get("SI") and i.pins["SI"][0] in by_output]
    if len(pairs) < 200:
        raise SystemExit("bad: too few linked flops")
    successor, skipped = pairs[len(pairs) // 2]
    print(f"bad: {skipped.name} left out, {successor.name} SI moved to {skipped.pins['SI'][0]}")
    return replace_pin(text, successor, "SI", skipped.pins["SI"][0])


def driver_flop(module, port):
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "L", "H"):
                for bit in bits:
                    drivers[bit] = instance
    net = port
    for _ in range(32):
        instance = drivers.get(net)
        if instance is None:
            raise SystemExit(f"bad: nothing drives {net}")
        if instance.master.startswith("SDFH"):
            return instance
        if re.match(r"(BUF|INV|HB)", instance.master):
            net = instance.pins["A"][0]
            continue
        raise SystemExit(f"bad: {port} comes from {instance.master}, not from a flop through buffers")
    raise SystemExit("bad: too deep")


# The flop behind a control output loses its reset: its D pin takes
# its own output, so a start at x stays x.
def lost_reset(module, text, port):
    flop = driver_flop(module, port)
    print(f"bad: {flop.name}, behind {port}, now loads its own output")
    return replace_pin(text, flop, "D", flop.pins["QN"][0])


# One AND gate in front of a flop becomes an OR gate
def wrong_gate(module, text):
    d_nets = {i.pins["D"][0] for i in module.instances if i.master.startswith("SDFH") and i.pins.get("D")}
    gates = [i for i in module.instances if re.match(r"AND2x2_ASAP7_75t_\w+$", i.master) and i.pins.get("Y", [""])[0] in d_nets]
    if not gates:
        raise SystemExit("bad: no AND gate in front of a flop")
    gate = gates[len(gates) // 2]
    master = gate.master.replace("AND2", "OR2")
    print(f"bad: {gate.name} changed from {gate.master} to {master}")
    return replace_master(text, gate, master)


# One copy of a clock gate takes the enable of another gate
def wrong_copy(module, text):
    gates = [i for i in module.instances if i.master.startswith("ICG") and i.pins.get("ENA")]
    copies = [i for i in gates if re.match(r"\\?clone_\d+_", i.name)]
    if not copies:
        raise SystemExit("bad: no copy of a clock gate")
    copy = copies[0]
    others = [i for i in gates if not re.match(r"\\?clone_\d+_", i.name) and i.pins["ENA"][0] != copy.pins["ENA"][0]]
    if not others:
        raise SystemExit("bad: no other clock gate")
    other = others[0]
    print(f"bad: {copy.name} takes the enable of {other.name}")
    return replace_pin(text, copy, "ENA", other.pins["ENA"][0])


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one known fault.")
    parser.add_argument("fault", choices=["broken-link", "lost-reset", "wrong-gate", "wrong-copy"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", help="control output for lost-reset")
    args = parser.parse_args()

    module = read_netlist(args.netlist)[args.top]
    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault == "broken-link":
        text = broken_link(module, text)
    elif args.fault == "lost-reset":
        text = lost_reset(module, text, args.port)
    elif args.fault == "wrong-gate":
        text = wrong_gate(module, text)
    else:
        text = wrong_copy(module, text)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"bad: wrote {args.output}")


if __name__ == "__main__":
    main()
