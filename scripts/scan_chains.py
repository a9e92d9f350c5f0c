#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
FLOP_DELAY_NS = 1
ERROR_LIMIT = 20


def verilog_bit(bit, prefix="n"):
    return f"{prefix}{bit}" if isinstance(bit, int) else f"1'b{bit}"


def verilog_bits(bits, prefix="n"):
    if len(bits) == 1:
        return verilog_bit(bits[0], prefix)
    return "{" + ", ".join(verilog_bit(bit, prefix) for bit in reversed(bits)) + "}"


def write_netlist(path, top_name, top):
    ports = top["ports"]
    cells = top["cells"]
    nets = set()
    for info in ports.values():
        nets.update(bit for bit in info["bits"] if isinstance(bit, int))
    for cell in cells.values():
        for bits in cell["connections"].values():
            nets.update(bit for bit in bits if isinstance(bit, int))

    lines = [f"module {top_name} ({', '.join(ports)});", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for port, info in ports.items():
        width = len(info["bits"])
        offset = info.get("offset", 0)
        vector = f" [{offset + width - 1}:{offset}]" if width > 1 or "offset" in info else ""
        lines.append(f"  {info['direction']}{vector} {port};")
    lines.extend(f"  wire n{bit};" for bit in sorted(nets))

    # PORTS
    for port, info in ports.items():
        scalar = len(info["bits"]) == 1 and "offset" not in info
        offset = info.get("offset", 0)
        for index, bit in enumerate(info["bits"]):
            name = port if scalar else f"{port}[{offset + index}]"
            if info["direction"] == "input":
                lines.append(f"  assign n{bit} = {name};")
            else:
                lines.append(f"  assign {name} = {verilog_bit(bit)};")

    # CELLS
    # The kit's flop models switch Q in the same time step as the clock, so a
    # flop whose clock arrives later through the clock tree or a clock gate can
    # take the value that its neighbour has just shifted in. Every flop output
    # is delayed by 1 ns here, which leaves the 40 ns shift cycle unchanged.
    for name, cell in cells.items():
        flop = bool(FLOP.match(cell["type"]))
        pins = []
        for pin, bits in cell["connections"].items():
            if flop and cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        lines.append(f"  wire q{bit};")
                        lines.append(f"  assign #{FLOP_DELAY_NS} n{bit} = q{bit};")
                pins.append(f".{pin}({verilog_bits(bits, 'q')})")
            else:
                pins.append(f".{pin}({verilog_bits(bits)})")
        lines.append(f"  {cell['type']} \\{name} ({', '.join(pins)});")
    lines.append("endmodule")

    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and write it for simulation.")
    parser.add_argument("design", help="flat netlist from Yosys, JSON")
    parser.add_argument("chains", type=int)
    parser.add_argument("output", help="folder for the chain lengths and the simulation netlist")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top_name, top = next(item for item in design["modules"].items() if item[1]["attributes"].get("top"))
    cells = top["cells"]
    ports = top["ports"]
    errors = []

    # SCAN PORTS
    for port in ("scan_in", "scan_out"):
        width = len(ports[port]["bits"]) if port in ports else 0
        if width != args.chains:
            print(f"error: {top_name} has {width} {port} bits for {args.chains} chains")
            return 1

    # CONNECTIVITY
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"].get(pin, []):
                    drivers[bit] = name

    sources = {}
    for port, info in ports.items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                sources[bit] = f"input {port}[{index}]"

    def root(bit):
        while bit in drivers and BUFFER.match(cells[drivers[bit]]["type"]):
            buffer_input = cells[drivers[bit]]["connections"].get("A")
            if not buffer_input:
                break
            bit = buffer_input[0]
        return bit

    # CHAINS
    # Each chain is followed back from scan_out through scan inputs (SCD) and
    # buffers until it meets its own scan_in.
    flops = {name for name, cell in cells.items() if FLOP.match(cell["type"]) or LATCH.match(cell["type"])}
    owner = {}
    chains = []
    for chain in range(args.chains):
        bit = ports["scan_out"]["bits"][chain]
        start = ports["scan_in"]["bits"][chain]
        order = []
        while bit != start:
            name = drivers.get(bit)
            if name is None:
                source = f"constant {bit}" if isinstance(bit, str) else sources.get(bit, "an undriven net")
                errors.append(f"chain {chain} meets {source} after {len(order)} flops")
                break
            cell = cells[name]
            if "SCD" in cell["connections"]:
                if name in owner:
                    errors.append(f"chain {chain} reaches {name}, which is on chain {owner[name]}")
                    break
                owner[name] = chain
                order.append(name)
                pin = "SCD"
            elif BUFFER.match(cell["type"]):
                pin = "A"
            else:
                errors.append(f"chain {chain} passes through {cell['type']} {name}")
                break
            if not cell["connections"].get(pin):
                errors.append(f"chain {chain} meets the open {pin} pin of {name} after {len(order)} flops")
                break
            bit = cell["connections"][pin][0]
        if not order:
            errors.append(f"chain {chain} holds no flop")
        order.reverse()
        chains.append(order)
        ends = f", {order[0]} to {order[-1]}" if order else ""
        print(f"chain {chain}: {len(order)} flops{ends}")

    for name in sorted(flops - owner.keys()):
        errors.append(f"{cells[name]['type']} {name} is on no chain")
    print(f"{top_name}: {len(flops)} flops, {len(owner)} on chains")

    # RESET REGISTERS
    # A flop whose output reaches an asynchronous reset through buffers and at
    # most one gate would reset its block whenever a zero is shifted through
    # it, unless test_mode bypasses it.
    feeders = {}
    for cell in cells.values():
        reset = cell["connections"].get("RESET_B")
        if not reset:
            continue
        source = drivers.get(root(reset[0]))
        if source is None or source in feeders:
            continue
        if FLOP.match(cells[source]["type"]):
            feeders[source] = {source}
            continue
        feeders[source] = set()
        for pin, bits in cells[source]["connections"].items():
            if cells[source]["port_directions"].get(pin) == "input":
                for bit in bits:
                    name = drivers.get(root(bit))
                    if name is not None and FLOP.match(cells[name]["type"]):
                        feeders[source].add(name)
    reset_registers = sorted(set().union(*feeders.values())) if feeders else []
    for name in reset_registers:
        if name in owner:
            chain = owner[name]
            position = chains[chain].index(name) + 1
            print(f"reset register {name}: chain {chain}, flop {position} of {len(chains[chain])} from scan_in")
    if not reset_registers:
        errors.append("no flop drives an asynchronous reset, so no reset register is on a chain")

    for error in errors[:ERROR_LIMIT]:
        print(f"error: {error}")
    if len(errors) > ERROR_LIMIT:
        print(f"error: {len(errors) - ERROR_LIMIT} more")
    if errors:
        return 1

    # SIMULATION INPUTS
    with open(f"{args.output}/lengths.hex", "w") as file:
        file.write("".join(f"{len(order):x}\n" for order in chains))
    with open(f"{args.output}/top.txt", "w") as file:
        file.write(top_name + "\n")
    write_netlist(f"{args.output}/shift_netlist.v", top_name, top)
    return 0


if __name__ == "__main__":
    sys.exit(main())
