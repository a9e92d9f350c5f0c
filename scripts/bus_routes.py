"""Routes of the buses that cross the top's partitions, read from a routed top database.

Nets joined through buffers and delay cells count as one connection (a bit). Each connection that reaches a
partition copy's pin is grouped by what it joins: pins of the copies (by port name without the bit index), die
pins, and the spine's other cells. For each group the table gives the number of bits, the routed length on each
layer and the span of the routes. doc/bus_plan.rst is held to this table by hand.

    openroad -python -no_splash -exit scripts/bus_routes.py TOP.odb [PARTITION]
"""
import re
import sys
from collections import defaultdict

import odb


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def layer_lengths(wire, lengths, box):
    """Adds the routed length of each layer of one wire, in database units, and widens box (a list) to its points."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            return
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            point = decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext()
            point = (point[0], point[1])
            if box:
                box[:] = [min(box[0], point[0]), min(box[1], point[1]), max(box[2], point[0]), max(box[3], point[1])]
            else:
                box[:] = [point[0], point[1], point[0], point[1]]
            if previous is not None and layer is not None:
                lengths[layer.getName()] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        elif opcode in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            top, bottom = via.getTopLayer(), via.getBottomLayer()
            if layer is None:
                raise RuntimeError(f"{wire.getNet().getName()}: a via before any layer")
            layer = bottom if layer.getName() == top.getName() else top


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: bus_routes.py TOP.odb [PARTITION]")
    partition = sys.argv[2] if len(sys.argv) > 2 else "head_channel"
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    # Nets joined through buffers and delay cells form one connection; its ends are the copies' pins, die pins and
    # the spine's other cells.
    def is_buffer(inst):
        name = inst.getMaster().getName()
        return name.startswith(("sg13g2_buf_", "sg13g2_dlygate"))

    def is_filler(inst):
        return inst.getMaster().getName().startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap", "sg13g2_tie"))

    parent = {}

    def find(net_id):
        while parent.setdefault(net_id, net_id) != net_id:
            parent[net_id] = parent[parent[net_id]]
            net_id = parent[net_id]
        return net_id

    signal_nets = [net for net in block.getNets()
                   if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND", "CLOCK")]
    for inst in block.getInsts():
        if is_buffer(inst):
            nets = [iterm.getNet().getId() for iterm in inst.getITerms()
                    if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"]
            for net_id in nets[1:]:
                parent[find(net_id)] = find(nets[0])

    components = defaultdict(list)
    for net in signal_nets:
        components[find(net.getId())].append(net)

    groups = defaultdict(lambda: {"nets": 0, "lengths": defaultdict(int), "box": None, "unrouted": 0})
    for nets in components.values():
        ends = set()
        crosses = False
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName() == partition:
                    ends.add(f"{inst.getName()}.{base_name(iterm.getMTerm().getName())}")
                    crosses = True
                elif inst.getMaster().getType() == "CORE" and not is_buffer(inst) and not is_filler(inst):
                    ends.add("spine")
            for bterm in net.getBTerms():
                ends.add(f"die.{base_name(bterm.getName())}")
        if not crosses:
            continue
        group = groups[" + ".join(sorted(ends))]
        group["nets"] += 1
        box = list(group["box"] or [])
        for net in nets:
            wire = net.getWire()
            if wire is None:
                group["unrouted"] += 1
                continue
            layer_lengths(wire, group["lengths"], box)
        group["box"] = box or None

    print(f"{'joins':80s} {'bits':>5s} {'x from':>8s} {'x to':>8s} {'y from':>8s} {'y to':>8s}  length by layer (mm)")
    for key in sorted(groups):
        group = groups[key]
        box = group["box"] or (0, 0, 0, 0)
        total = sum(group["lengths"].values())
        layers = ", ".join(
            f"{name} {length / unit / 1000:.2f} ({100 * length / total:.0f}%)"
            for name, length in sorted(group["lengths"].items(), key=lambda item: -item[1])
        ) if total else "no wire"
        if group["unrouted"]:
            layers += f"; {group['unrouted']} nets unrouted"
        print(f"{key:80s} {group['nets']:5d} {box[0] / unit:8.1f} {box[2] / unit:8.1f} "
              f"{box[1] / unit:8.1f} {box[3] / unit:8.1f}  {layers}")


main()
