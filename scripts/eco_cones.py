#!/usr/bin/env python3
"""Write the cells that a functional ECO adds to the routed top, from two synthesized netlists.

Usage: eco_cones.py [--keep NET]... BASE.v PATCHED.v PARTITION.lef OUT.tcl [NAME]

Registers are matched by name without Yosys's cell suffix ($_DFF_PN0_ and the like). Registers and clock gates
that only the patched netlist has are new. The fan-in cone of each new register's D pin and of each new clock
gate's enable is copied back to registers, ports and partition pins. A base register whose cone now reaches a new
register has changed, and is listed for the ECO script to edit in place. Clock, reset and scan pins are left to
the ECO script, which connects them from the routed database. NAME (mask unless given) names the lists and the
cells and nets that the file adds, so that each ECO on the same top has names of its own. A new register on the
clock port itself has no gate, and its entry gives {} in the gate's place. Each --keep names a net that synthesis
kept by its name in the patched netlist; its cone is copied too, and the list NAME_kept gives the net that drives
it in the routed top.
"""
import re
import sys

REGISTER = re.compile(r"sg13g2_s?dfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
BUFFERS = re.compile(r"sg13g2_buf_\d+$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_(_\d+)?$")
LEFT_TO_SCRIPT = {"CLK", "RESET_B", "SCE", "SCD"}


def identifiers(text):
    """Split a connection into bit nets, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for match in re.finditer(r"\\(\S+)|(\d+'[bh][0-9a-fA-F]+)|([A-Za-z_][\w$]*(\[\d+\])?)", text):
        if match.group(1):
            names.append(match.group(1))
        elif match.group(2):
            names.append(match.group(2))
        else:
            names.append(match.group(3))
    return names


def parse(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M):
        name = match.group(3).lstrip("\\")
        if match.group(2):
            high, low = map(int, re.findall(r"\d+", match.group(2)))
            for bit in range(low, high + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    cells = {}
    # The module header ends the first cell's match otherwise.
    text = re.sub(r"^module\s[^;]*;", "", text, count=1, flags=re.M)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\n\s*\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", body):
            bits = identifiers(pin.group(2))
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
        cells[name.lstrip("\\")] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    return ports, cells


def partition_outputs(lef_path):
    text = open(lef_path).read()
    return set(re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+OUTPUT", text, re.M))


def drivers(cells, partition):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or (master == "head_channel" and pin in partition):
                driven[net] = (name, pin)
    return driven


def base_name(name):
    return SUFFIX.sub("", name)


def main(base_path, patched_path, lef_path, out_path, eco_name="mask", kept=()):
    _, base_cells = parse(base_path)
    ports, cells = parse(patched_path)
    driven = drivers(cells, partition_outputs(lef_path))

    base_registers = {base_name(n) for n, (m, _) in base_cells.items() if REGISTER.match(m)}
    base_gates = {n for n, (m, _) in base_cells.items() if CLOCK_GATE.match(m)}
    registers = {n: base_name(n) for n, (m, _) in cells.items() if REGISTER.match(m)}
    new_registers = sorted(n for n, b in registers.items() if b not in base_registers)
    new_gates = sorted(n for n, (m, _) in cells.items() if CLOCK_GATE.match(m) and n not in base_gates)
    new_register_names = {registers[n] for n in new_registers}

    copied = {}
    nets = {}

    def reference(net):
        """A boundary net as the ECO script finds it, or a new net of the patch."""
        if net in ("1'b0", "1'h0"):
            return "{tie 0}"
        if net in ("1'b1", "1'h1"):
            return "{tie 1}"
        if net in ports and net not in driven:
            return "{port %s}" % net
        name, pin = driven[net]
        master = cells[name][0]
        if REGISTER.match(master):
            return "{register %s}" % registers[name]
        if master == "head_channel":
            return "{partition %s %s}" % (name, pin)
        if BUFFERS.match(master):
            return reference(cells[name][1]["A"])
        if CLOCK_GATE.match(master):
            sys.exit(f"clock gate output {net} reaches a data pin")
        copy(name)
        return "{new %s}" % nets.setdefault(net, f"{eco_name}_net_{len(nets) + 1}")

    def copy(name):
        if name in copied:
            return
        cell_name = f"{eco_name}_cell_{len(copied) + 1}"
        copied[name] = None
        master, pins = cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUTS:
                connections.append(f"{pin} {{new {nets.setdefault(net, f'{eco_name}_net_{len(nets) + 1}')}}}")
            else:
                connections.append(f"{pin} {reference(net)}")
        copied[name] = (cell_name, master, connections)

    # NEW REGISTERS AND CLOCK GATES
    lines = ["# Generated by scripts/eco_cones.py from", f"#   {base_path}", f"#   {patched_path}", ""]
    lines.append(f"set {eco_name}_registers {{")
    for name in new_registers:
        master, pins = cells[name]
        gate = driven[pins["CLK"]][0] if pins["CLK"] in driven else ""
        lines.append(f"  {{{{{name}}} {master} {{D {reference(pins['D'])}}} {{{gate}}} {{{pins['Q']}}}}}")
    lines.append("}")
    lines.append(f"set {eco_name}_gates {{")
    for name in new_gates:
        master, pins = cells[name]
        lines.append(f"  {{{{{name}}} {master} {{GATE {reference(pins['GATE'])}}} {{{pins['GCLK']}}}}}")
    lines.append("}")

    lines.append(f"set {eco_name}_kept {{")
    for net in kept:
        if net not in driven:
            sys.exit(f"{patched_path}: no net {net}")
        lines.append(f"  {{{net}}} {reference(net)}")
    lines.append("}")

    # CONE CELLS
    lines.append(f"set {eco_name}_cells {{")
    for name, (cell_name, master, connections) in copied.items():
        lines.append(f"  {{{cell_name} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")

    # CHANGED BASE REGISTERS
    # A base register changes when a new register lies in its D cone.
    changed = []
    for name, base in sorted(registers.items()):
        if base in new_register_names:
            continue
        sources = set()
        stack = [cells[name][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driven:
                continue
            seen.add(net)
            driver, _ = driven[net]
            master, pins = cells[driver]
            if REGISTER.match(master):
                if registers[driver] in new_register_names:
                    sources.add(registers[driver])
                continue
            if master == "head_channel" or CLOCK_GATE.match(master):
                continue
            stack.extend(net for pin, net in pins.items() if pin not in OUTPUTS)
        if sources:
            changed.append((base, sorted(sources)))
    lines.append(f"set {eco_name}_changed {{")
    for base, sources in changed:
        lines.append(f"  {{{{{base}}} {{{' '.join('{' + s + '}' for s in sources)}}}}}")
    lines.append("}")

    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(new_registers)} new registers, {len(new_gates)} new clock gates, {len(copied)} cone cells, "
          f"{len(changed)} changed registers")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    kept = []
    while arguments and arguments[0] == "--keep":
        kept.append(arguments[1])
        arguments = arguments[2:]
    if len(arguments) not in (4, 5):
        sys.exit(__doc__)
    main(*arguments, kept=kept)
