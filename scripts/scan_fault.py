#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+|\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell_type, name = match.group(1), match.group(2)
            if cell_type in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.instances[name] = {"type": cell_type, "pins": pins, "span": match.span()}
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
        self.edits = {}

    def root(self, net):
        while net in self.drivers and BUFFER.match(self.instances[self.drivers[net]]["type"]):
            net = self.instances[self.drivers[net]]["pins"]["A"]
        return net

    def flop_before(self, name):
        driver = self.drivers.get(self.root(self.instances[name]["pins"].get("SCD", "")))
        if driver is not None and FLOP.match(self.instances[driver]["type"]):
            return driver
        return None

    def scan_flops(self):
        return [name for name, instance in self.instances.items() if "SCD" in instance["pins"]]

    # The chain is named by the net at its scan input end.
    def chain_of(self, name):
        seen = set()
        while (before := self.flop_before(name)) is not None and before not in seen:
            seen.add(name)
            name = before
        return self.root(self.instances[name]["pins"]["SCD"])

    def connect(self, name, pin, net):
        self.edits.setdefault(name, {})[pin] = net

    def write(self, path):
        pieces = []
        position = 0
        for name, instance in sorted(self.instances.items(), key=lambda item: item[1]["span"][0]):
            if name not in self.edits:
                continue
            start, end = instance["span"]
            body = self.text[start:end]
            for pin, net in self.edits[name].items():
                net = f"{net} " if net.startswith("\\") else net
                body, count = re.subn(rf"\.{pin}\(\s*(\\\S+ |[^(){{}}]*?)\s*\)", lambda _: f".{pin}({net})", body)
                if count != 1:
                    raise SystemExit(f"{name} has no single {pin} pin")
            pieces.append(self.text[position:start])
            pieces.append(body)
            position = end
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))


def cut(netlist, chosen):
    flop = chosen[0] if chosen else next(name for name in netlist.scan_flops() if netlist.flop_before(name))
    print(f"cut: {flop} loses its scan input {netlist.instances[flop]['pins']['SCD']}")
    netlist.connect(flop, "SCD", "")


def swap(netlist, chosen):
    if chosen:
        first, second = chosen
    else:
        flops = [name for name in netlist.scan_flops() if netlist.flop_before(name)]
        first = flops[0]
        chain = netlist.chain_of(first)
        second = next(name for name in flops if netlist.chain_of(name) != chain)
    first_net = netlist.instances[first]["pins"]["SCD"]
    second_net = netlist.instances[second]["pins"]["SCD"]
    print(f"swap: {first} and {second} exchange their scan inputs {first_net} and {second_net}")
    netlist.connect(first, "SCD", second_net)
    netlist.connect(second, "SCD", first_net)


# The select of every test_mode multiplexer in front of a reset is tied so
# that the reset follows the flop behind it in shift as well.
def bypass(netlist, chosen):
    found = 0
    for name, instance in netlist.instances.items():
        pins = instance["pins"]
        if chosen and name not in chosen or not {"S", "A0", "A1"} <= pins.keys():
            continue
        if netlist.root(pins["S"]) != "test_mode":
            continue
        for data, select in (("A0", "1'b0"), ("A1", "1'b1")):
            driver = netlist.drivers.get(netlist.root(pins[data]))
            if driver is not None and FLOP.match(netlist.instances[driver]["type"]):
                print(f"bypass: {name} selects {driver} in test mode")
                netlist.connect(name, "S", select)
                found += 1
    if not found:
        raise SystemExit("no test_mode multiplexer after a flop")


def main():
    project = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write a copy of a scanned netlist with one scan fault.")
    parser.add_argument("fault", choices=["cut", "swap", "bypass"])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", help="broken copy, by default in build/scan_fault/")
    parser.add_argument("--instance", action="append", default=[], help="instance to break, instead of the first found")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    chosen = [name if name.startswith("\\") or name in netlist.instances else f"\\{name}" for name in args.instance]
    for name in chosen:
        if name not in netlist.instances:
            raise SystemExit(f"{name} is not in {args.netlist}")
    if args.fault == "swap" and len(chosen) not in (0, 2):
        raise SystemExit("a swap takes two instances")
    {"cut": cut, "swap": swap, "bypass": bypass}[args.fault](netlist, chosen)

    output = Path(args.output or project / "build" / "scan_fault" / f"{Path(args.netlist).stem}_{args.fault}.v")
    output.parent.mkdir(parents=True, exist_ok=True)
    netlist.write(output)
    print(f"wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
