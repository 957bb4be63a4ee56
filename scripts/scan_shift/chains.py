# Scan chain trace

import re
from collections import deque

from netlist import NetlistError, evaluate


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []  # instance names in shift order
        self.segments = []  # (instance, chain, length) of partitions passed
        self.length = 0
        self.inversions = 0
        self.domains = set()
        self.end = None

    def describe(self):
        domains = ", ".join(f"{'~' if parity else ''}{port}" for port, parity in sorted(self.domains)) or "none"
        parts = [f"{len(self.flops)} own flops"]
        parts += [f"{instance} chain {chain} ({length})" for instance, chain, length in self.segments]
        return (f"chain {self.index}: {self.length} flops ({', '.join(parts)}), "
                f"{'inverting' if self.inversions % 2 else 'non-inverting'}, clock {domains}")


# Whether a scan flop shows the complement of SI after a shift
def scan_inversion(cell):
    outputs = [p for p, d in cell.directions.items() if d == "output"]
    if len(outputs) != 1 or not cell.next_state:
        raise NetlistError(f"{cell.name}: scan flop with {len(outputs)} outputs not handled")
    function = cell.functions.get(outputs[0], "")
    state = {}
    for value in (0, 1):
        values = {pin: 0 for pin, d in cell.directions.items() if d == "input"}
        values.update({"SE": 1, "SI": value})
        internal = evaluate(cell.next_state, values)
        names = {name: internal for name in ("IQ", "IQN")}
        state[value] = evaluate(function, {**values, **names})
    if state[0] == state[1]:
        raise NetlistError(f"{cell.name}: output does not follow SI")
    return state[1] == 0


# Follow every chain from its scan input. The chains are to be trusted only
# where the list of faults comes back empty.
def trace(design, scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en", partitions=None):
    partitions = partitions or {}
    module = design.module
    faults = []

    if scan_in not in module.directions or scan_out not in module.directions:
        return [], [f"{module.name} has no {scan_in} or {scan_out} port"]
    inputs = module.port_bits(scan_in)
    outputs = module.port_bits(scan_out)
    if len(inputs) != len(outputs):
        return [], [f"{scan_in} has {len(inputs)} bits and {scan_out} {len(outputs)}"]
    out_index = {bit: int(bit.rsplit("[", 1)[1][:-1]) if "[" in bit else 0 for bit in outputs}
    enable_bits = module.port_bits(scan_enable) if scan_enable in module.directions else []
    if len(enable_bits) != 1:
        faults.append(f"{module.name} has no one-bit {scan_enable} port")

    scan_cells = {}
    for name, cell in design.cells.items():
        if cell.kind() == "ff" and "SI" in cell.directions and "SE" in cell.directions:
            output = next(p for p, d in cell.directions.items() if d == "output")
            clock = re.findall(r"\w+", cell.clocked_on)
            if len(clock) != 1:
                raise NetlistError(f"{name}: clock {cell.clocked_on!r} not handled")
            scan_cells[name] = (scan_inversion(cell), output, clock[0])

    flops = [name for name in design.instances if design.kind(name) in ("ff", "latch")]
    owner = {}

    # Check the test enable of every clock gate
    for name, instance in design.instances.items():
        if design.kind(name) != "clock_gate":
            continue
        pin = design.cells[instance.master].gate_pins.get("test")
        origin, inversions, _ = design.root(design.net(name, pin)) if pin else (None, 0, None)
        if origin not in enable_bits or inversions % 2:
            faults.append(f"clock gate {name} has its test enable on {origin or 'nothing'}, "
                          f"so the flops behind it stop during shift")

    # Scan inputs, partition scan inputs and scan outputs behind buffers and inverters alone
    def endpoints(net):
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inversions = queue.popleft()
            for sink in design.sinks.get(current, ()):
                if sink[0] == "port":
                    if sink[1] in out_index:
                        found.append(("out", sink[1], inversions))
                    continue
                name, pin, index = sink
                kind = design.kind(name)
                master = design.instances[name].master
                if kind in ("buffer", "inverter"):
                    _, target = design.single_pins(name)
                    following = design.net(name, target)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inversions + (kind == "inverter")))
                elif master in scan_cells and pin == "SI":
                    found.append(("flop", name, inversions))
                elif kind == "module" and pin == scan_in:
                    found.append(("partition", name, index, inversions))
        return found

    chains = []
    for position, start in enumerate(inputs):
        chain = Chain(int(start.rsplit("[", 1)[1][:-1]) if "[" in start else position)
        chains.append(chain)
        net = design.find(start)
        for _ in range(len(flops) + 64):
            stops = endpoints(net)
            if len(stops) != 1:
                where = f"after {chain.flops[-1]}" if chain.flops else f"at {start}"
                if not stops:
                    faults.append(f"chain {chain.index} stops {where}: net {net} reaches no scan input or {scan_out}")
                else:
                    names = ", ".join(str(stop[1]) for stop in stops[:4])
                    faults.append(f"chain {chain.index} branches {where}: net {net} reaches {len(stops)} scan inputs ({names})")
                break
            stop = stops[0]
            chain.inversions += stop[-1]
            if stop[0] == "out":
                chain.end = out_index[stop[1]]
                if chain.end != chain.index:
                    faults.append(f"chain {chain.index} leaves on {stop[1]}")
                break
            if stop[0] == "flop":
                name = stop[1]
                if name in owner:
                    faults.append(f"chain {chain.index} reaches {name} again, which is on chain {owner[name]}")
                    break
                owner[name] = chain.index
                chain.flops.append(name)
                chain.length += 1
                inverting, output, clock = scan_cells[design.instances[name].master]
                chain.inversions += inverting

                origin, parity, _ = design.root(design.net(name, "SE"))
                if origin not in enable_bits or parity % 2:
                    faults.append(f"{name} on chain {chain.index} has SE on {origin or 'nothing'}")
                origin, parity, reason = design.root(design.net(name, clock))
                if origin is None:
                    faults.append(f"{name} on chain {chain.index} has no clock port behind it: {reason}")
                else:
                    chain.domains.add((origin.split("[")[0], parity % 2))
                net = design.net(name, output)
                if net is None:
                    faults.append(f"chain {chain.index} stops at {name}, whose {output} is unconnected")
                    break
                continue

            # A partition's own chain, traced in its own netlist
            name, bit_position = stop[1], stop[2]
            master = design.instances[name].master
            inner_module = design.submodules[master]
            inner_bit = inner_module.port_bits(scan_in)[bit_position]
            index = int(inner_bit.rsplit("[", 1)[1][:-1]) if "[" in inner_bit else 0
            segment = partitions.get(master, {}).get(index)
            if segment is None:
                faults.append(f"chain {chain.index} enters {name} ({master}) chain {index}, which was not traced")
                break
            chain.segments.append((name, index, segment.length))
            chain.length += segment.length
            chain.inversions += segment.inversions
            for port, parity in segment.domains:
                origin, outer, reason = design.root(design.net(name, port))
                if origin is None:
                    faults.append(f"{name} pin {port} has no clock port behind it: {reason}")
                else:
                    chain.domains.add((origin.split("[")[0], (parity + outer) % 2))
            out_bits = inner_module.port_bits(scan_out)
            wanted = f"{scan_out}[{index}]" if "[" in inner_bit else scan_out
            connected = design.instances[name].pins.get(scan_out, [])
            if wanted not in out_bits or len(connected) != len(out_bits) \
                    or connected[out_bits.index(wanted)].startswith("1'b"):
                faults.append(f"chain {chain.index}: {name} {wanted} is not connected")
                break
            net = design.find(connected[out_bits.index(wanted)])
        else:
            faults.append(f"chain {chain.index} does not end")

        if len(chain.domains) > 1:
            faults.append(f"chain {chain.index} mixes clocks: {sorted(chain.domains)}")
        if chain.length == 0 and chain.end is not None:
            faults.append(f"chain {chain.index} holds no flop")

    # Every flop on exactly one chain
    missing = [name for name in flops if name not in owner]
    if missing:
        sample = ", ".join(missing[:5])
        faults.append(f"{len(missing)} of {len(flops)} flops are on no chain ({sample}{', ...' if len(missing) > 5 else ''})")
    return chains, faults
