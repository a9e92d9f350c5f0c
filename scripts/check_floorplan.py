import argparse
import os
import re
import tomllib
from pathlib import Path

import odb

UTILIZATION = {"head_channel": 54.0, "warbler_rru": 52.0}
CHANNEL_MAX = 40.0
EDGE_BAND_MIN = 40.0
ASPECT = 2.5
ASPECT_TOLERANCE = 0.25
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# The outline sizes one width of each level on the site grid from its starting utilization: the partition's core in
# steps of two sites (flow/common/outline.tcl), the spine in steps of one site (flow/warbler_rru/outline.tcl). The
# heights are the partition's, set by its aspect. One step moves the utilization by target * step / width, and that
# rounding is the only allowance.
WIDTH_STEP = {"head_channel": 2 * SITE_WIDTH, "warbler_rru": SITE_WIDTH}

# A miss listed in signoff/pending under floorplan_CHECK_LEVEL is printed as open and does not fail the check; a
# listed row under which nothing fails does.
PENDING = Path("signoff/pending")

# Partition ports whose bits must share one height, so that straight wires join neighbours in both orientations.
JOINED_STREAMS = [("outer_head_in0", "inner_head_out0"), ("outer_head_in1", "inner_head_out1"),
                  ("outer_head_in2", "inner_head_out2"), ("outer_head_out0", "inner_head_in0"),
                  ("outer_req", "inner_req"), ("outer_colft", "inner_col"), ("outer_out", "inner_out"),
                  ("outer_cmd", "inner_cmd")]

# SPARE CELLS, as doc/plan.rst plans them: the groups of each level, the cells of every group with its ties, and the
# largest distance from a group to its nearest neighbour (the pitch of 200 um, and 10 um for the search of free sites).
SPARE_GROUPS = {"head_channel": 17, "warbler_rru": 29}
SPARE_MIX = {"sg13g2_sdfrbpq_1": 2, "sg13g2_slgcp_1": 1, "sg13g2_inv_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2,
             "sg13g2_nand3_1": 1, "sg13g2_nor3_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_xnor2_1": 1,
             "sg13g2_buf_4": 1, "sg13g2_dlygate4sd1_1": 1, "sg13g2_tielo": 4, "sg13g2_tiehi": 1}
SPARE_GAP_MAX = 210.0
SPARE_GROUP_SPAN = 40.0

failures = []


def fail(check, message):
    failures.append(f"FAIL {check}: {message}")


def abort(message):
    print(message, flush=True)
    os._exit(1)


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def routing_limits(level):
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    while "routing" not in config and "include" in config:
        config = tomllib.loads(Path(config["include"]).read_text())
    return config["routing"]


def load(path):
    if not Path(path).exists():
        abort(f"FAIL input: {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return um(block, master.getWidth()) * um(block, master.getHeight())


def on_grid(value, pitch):
    return abs(value / pitch - round(value / pitch)) < 1e-3


def layer_rank(db, name):
    layer = db.getTech().findLayer(name)
    if layer is None:
        abort(f"FAIL settings: no layer {name}")
    return layer.getRoutingLevel()


def logic_area(block):
    physical = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
    return sum(area(block, inst.getMaster()) for inst in block.getInsts()
               if inst.getMaster().isCore() and inst.getMaster().getType() not in physical)


def pin_edge(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer()
    return None


def centre_y(box):
    return (box.yMin() + box.yMax()) / 2


def check_side(block, expected):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((edge for pattern, edge in expected if re.match(pattern, name)), None)
        if side is None:
            fail("pins", f"{name} has no expected side")
        elif pin_edge(block, bterm) != side:
            fail("pins", f"{name} is on the {pin_edge(block, bterm)} edge, expected {side}")


def check_shared_heights(block):
    heights = {}
    for bterm in block.getBTerms():
        layer = pin_layer(bterm)
        edge = pin_edge(block, bterm)
        if layer is None or edge not in ("west", "east"):
            continue
        heights.setdefault((edge, centre_y(bterm.getBBox())), []).append((bterm.getName(), layer.getName()))
    for (edge, y), pins in heights.items():
        layers = [layer for _, layer in pins]
        if len(layers) != len(set(layers)):
            fail("pins", f"{', '.join(name for name, _ in pins)} share {um(block, y):.3f} um on the {edge} "
                 f"edge and a layer")


def check_layers(db, block, limits, config):
    top = config.get("MAX_ROUTING_LAYER")
    if top != limits["top_layer"]:
        fail("routing", f"MAX_ROUTING_LAYER is {top}, the specification's top layer is {limits['top_layer']}")
    top_rank = layer_rank(db, limits["top_layer"])
    for bterm in block.getBTerms():
        layer = pin_layer(bterm)
        if layer is not None and bterm.getSigType() not in ("POWER", "GROUND") and layer.getRoutingLevel() > top_rank:
            fail("routing", f"pin {bterm.getName()} is on {layer.getName()}, above {limits['top_layer']}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia() and shape.getTechLayer().getRoutingLevel() > 0:
                        supply_layers.add(shape.getTechLayer())
    highest = max(supply_layers, key=lambda layer: layer.getRoutingLevel(), default=None)
    if highest is None or highest.getName() != limits["top_supply_layer"]:
        found = highest.getName() if highest else "none"
        fail("routing", f"supply grid ends on {found}, expected {limits['top_supply_layer']}")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def fanout(net):
    loads, nets, pending = [], set(), [net]
    while pending:
        net = pending.pop()
        nets.add(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_buffer(iterm.getInst()):
                pending.append(iterm.getInst().findITerm("X").getNet())
            else:
                loads.append(iterm)
    return loads, nets


def backward(net):
    nets = [net]
    while True:
        drivers = [iterm for iterm in nets[-1].getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return nets
        nets.append(drivers[0].getInst().findITerm("A").getNet())


def scan_chains(block, first_port, count):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
    if not flops:
        fail("scan", "no scan flop in the placed design")
        return
    chained = set()
    for chain in range(count):
        port = first_port + chain
        scan_in = block.findBTerm(f"scan_in[{port}]")
        scan_out = block.findBTerm(f"scan_out[{port}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            fail("scan", f"chain {chain} has no scan_in[{port}] and scan_out[{port}]")
            continue
        ends = set(backward(scan_out.getNet()))
        loads, nets = fanout(scan_in.getNet())
        length = 0
        while not ends & nets:
            nexts = [iterm.getInst() for iterm in loads
                     if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in flops]
            if len(nexts) != 1 or nexts[0].getName() in chained:
                fail("scan", f"chain {chain} from scan_in[{port}] breaks after {length} flops")
                break
            chained.add(nexts[0].getName())
            length += 1
            loads, nets = fanout(nexts[0].findITerm("Q").getNet())
        else:
            print(f"scan chain {chain}: scan_in[{port}] to scan_out[{port}], {length} flops")
    if len(flops - chained) and len(chained):
        fail("scan", f"{len(flops - chained)} of {len(flops)} scan flops are on no chain")


def check_spares(level, block, utilization, denominator):
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match:
            groups.setdefault(int(match.group(1)), []).append(inst)
    if len(groups) != SPARE_GROUPS[level]:
        fail("spares", f"{len(groups)} spare groups, the plan has {SPARE_GROUPS[level]}")
    centres = {}
    for number, cells in sorted(groups.items()):
        mix = {}
        for inst in cells:
            mix[inst.getMaster().getName()] = mix.get(inst.getMaster().getName(), 0) + 1
        if mix != SPARE_MIX:
            missing = {k: v - mix.get(k, 0) for k, v in SPARE_MIX.items() if mix.get(k, 0) < v}
            extra = {k: v - SPARE_MIX.get(k, 0) for k, v in mix.items() if SPARE_MIX.get(k, 0) < v}
            fail("spares", f"group {number:02d} differs from the plan: missing {missing}, extra {extra}")
        for inst in cells:
            if inst.getPlacementStatus() != "FIRM":
                fail("spares", f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        xs = [um(block, inst.getBBox().xMin()) for inst in cells] + [um(block, inst.getBBox().xMax()) for inst in cells]
        ys = [um(block, inst.getBBox().yMin()) for inst in cells] + [um(block, inst.getBBox().yMax()) for inst in cells]
        if max(xs) - min(xs) > SPARE_GROUP_SPAN or max(ys) - min(ys) > SPARE_GROUP_SPAN:
            fail("spares", f"group {number:02d} spans {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um, over "
                 f"{SPARE_GROUP_SPAN} um")
        centres[number] = ((max(xs) + min(xs)) / 2, (max(ys) + min(ys)) / 2)
    gaps = {}
    for number, (x, y) in centres.items():
        others = [((x - ox) ** 2 + (y - oy) ** 2) ** 0.5 for other, (ox, oy) in centres.items() if other != number]
        gaps[number] = min(others) if others else float("inf")
    spare_area = sum(area(block, inst.getMaster()) for cells in groups.values() for inst in cells)
    print(f"utilization at the floorplan: functional cells {utilization:.2f}%, spare cells {spare_area:.0f} um2 "
          f"beside them ({100 * spare_area / denominator:.2f}% more)")
    if gaps:
        worst = max(gaps, key=gaps.get)
        print(f"spares: {len(groups)} groups, {sum(len(cells) for cells in groups.values())} cells; largest gap "
              f"{gaps[worst]:.1f} um, from group {worst:02d}")
        if gaps[worst] > SPARE_GAP_MAX:
            fail("spares", f"group {worst:02d} is {gaps[worst]:.1f} um from its nearest group, over {SPARE_GAP_MAX} um")


def check_partition(level, results, config):
    db, block = load(results / "2_1_floorplan.odb")
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    macro_area = sum(area(block, inst.getMaster()) for inst in block.getInsts() if inst.isBlock())
    utilization = 100 * (logic_area(block) + macro_area) / core_area
    check_utilization(level, utilization, config.get("OUTLINE_UTILIZATION"), um(block, core.dx()))

    db, block = load(results / "3_place.odb")
    core = block.getCoreArea()
    band_y0 = core.yMin() + 2 * core.dy() / 3
    for inst in block.getInsts():
        if not inst.isBlock():
            continue
        box = inst.getBBox()
        x, y = inst.getLocation()
        if inst.getOrient() not in ("R0", "MX"):
            fail("macros", f"{inst.getName()} is placed {inst.getOrient()}, not R0 or MX")
        if not on_grid(um(block, x - core.xMin()), SITE_WIDTH) or not on_grid(um(block, y - core.yMin()), ROW_HEIGHT):
            fail("macros", f"{inst.getName()} at ({um(block, x):.3f}, {um(block, y):.3f}) um is off the site and row grid")
        if box.yMax() > band_y0 + block.getDbUnitsPerMicron() * ROW_HEIGHT:
            fail("macros", f"{inst.getName()} reaches {um(block, box.yMax()):.2f} um, above the southern two thirds "
                 f"({um(block, band_y0):.2f} um)")

    check_side(block, [(r"outer_", "west"), (r"inner_", "east"),
                       (r"(clk|rst_n|scan_en|test_mode|place_east|scan_in|scan_out)\b", "north")])
    for outer, inner in JOINED_STREAMS:
        outer_pins = {t.getName()[len(outer):]: t for t in block.getBTerms() if t.getName().startswith(outer + "_")}
        inner_pins = {t.getName()[len(inner):]: t for t in block.getBTerms() if t.getName().startswith(inner + "_")}
        if not outer_pins or outer_pins.keys() != inner_pins.keys():
            fail("pins", f"{outer}_* and {inner}_* do not pair up bit by bit")
            continue
        for bit, bterm in outer_pins.items():
            if centre_y(bterm.getBBox()) != centre_y(inner_pins[bit].getBBox()):
                fail("pins", f"{outer}{bit} and {inner}{bit} are joined but not at one height")
    check_shared_heights(block)
    check_layers(db, block, routing_limits(level), config)
    scan_chains(block, 0, int(config.get("SCAN_CHAINS", 0)))
    check_spares(level, block, utilization, core_area)


def check_top(level, results, config):
    partition = config.get("PARTITION")
    db, block = load(results / "2_1_floorplan.odb")
    instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == partition),
                       key=lambda inst: inst.getBBox().xMin())
    if len(instances) != 4:
        abort(f"FAIL macros: expected four instances of {partition}, found {len(instances)}")
    boxes = [inst.getBBox() for inst in instances]
    gaps = [um(block, boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(3)]
    spine = gaps[1] - gaps[0] - gaps[2]
    spine_area = spine * um(block, boxes[0].getDY())
    utilization = 100 * logic_area(block) / spine_area
    print(f"spine {spine:.2f} um wide between {instances[1].getName()} and {instances[2].getName()}")
    check_utilization(level, utilization, config.get("SPINE_UTILIZATION"), spine)

    db, block = load(results / "3_place.odb")
    instances = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == partition),
                       key=lambda inst: inst.getBBox().xMin())
    die = block.getDieArea()
    core = block.getCoreArea()
    for inst, orient in zip(instances, ("R0", "R0", "MY", "MY")):
        x, y = inst.getLocation()
        if inst.getOrient() != orient:
            fail("macros", f"{inst.getName()} is placed {inst.getOrient()}, expected {orient}")
        if not on_grid(um(block, x - core.xMin()), SITE_WIDTH) or not on_grid(um(block, y - core.yMin()), ROW_HEIGHT):
            fail("macros", f"{inst.getName()} at ({um(block, x):.3f}, {um(block, y):.3f}) um is off the site and row grid")
    names = [inst.getName() for inst in instances]
    if names != sorted(names):
        fail("macros", f"partitions stand west to east as {', '.join(names)}")
    boxes = [inst.getBBox() for inst in instances]
    for left, right in ((0, 1), (2, 3)):
        channel = um(block, boxes[right].xMin() - boxes[left].xMax())
        if channel > CHANNEL_MAX:
            fail("channels", f"{names[left]} to {names[right]}: {channel:.2f} um, over {CHANNEL_MAX} um")
    bands = {"west": boxes[0].xMin() - die.xMin(), "east": die.xMax() - boxes[3].xMax(),
             "south": boxes[0].yMin() - die.yMin(), "north": die.yMax() - boxes[0].yMax()}
    for edge, band in bands.items():
        if um(block, band) < EDGE_BAND_MIN:
            fail("channels", f"{edge} edge band is {um(block, band):.2f} um, under {EDGE_BAND_MIN} um")
    aspect = die.dx() / die.dy()
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail("aspect", f"die is {um(block, die.dx()):.1f} x {um(block, die.dy()):.1f} um, {aspect:.2f}:1, "
             f"expected {ASPECT}:1 within {ASPECT_TOLERANCE}")

    check_side(block, [(r"head\d_", "west"), (r"(out|cmd)_", "east"),
                       (r"(clk|rst_n|scan_en|test_mode|scan_in|scan_out)\b", "north")])
    for bterm in block.getBTerms():
        if pin_edge(block, bterm) not in ("west", "east") or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            iterms = fanout(bterm.getNet())[0]
        else:
            iterms = [iterm for net in backward(bterm.getNet()) for iterm in net.getITerms()]
        joined = [iterm for iterm in iterms if iterm.getInst().getMaster().getName() == partition]
        if len(joined) != 1 or centre_y(joined[0].getBBox()) != centre_y(bterm.getBBox()):
            fail("pins", f"{bterm.getName()} is not at the height of the partition pin on its net")
    for net in block.getNets():
        joined = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().getName() == partition]
        if len(joined) == 2 and len({centre_y(iterm.getBBox()) for iterm in joined}) != 1:
            pins = " and ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in joined)
            fail("pins", f"{pins} are joined but not at one height")
    check_shared_heights(block)
    check_layers(db, block, routing_limits(level), config)
    scan_chains(block, int(config.get("SCAN_PORT_OFFSET", 0)), int(config.get("SCAN_CHAINS", 0)))
    check_spares(level, block, utilization, spine_area)


def check_utilization(level, utilization, setting, width):
    target = UTILIZATION[level]
    allowance = target * WIDTH_STEP[level] / width
    print(f"utilization at the floorplan: {utilization:.2f}%, target {target:.0f}% within {allowance:.3f} points "
          f"(one step of {WIDTH_STEP[level]:.2f} um in {width:.2f} um)")
    if setting is None or float(setting) != target:
        fail("utilization", f"the flow's setting is {setting}, the specification's target {target:.0f}%")
    if abs(utilization - target) > allowance:
        fail("utilization", f"{utilization:.2f}% at the floorplan, target {target:.0f}% within {allowance:.3f} points")


def pending_rows(level):
    if not PENDING.exists():
        abort(f"FAIL input: {PENDING} does not exist")
    rows = set()
    for line in PENDING.read_text().splitlines():
        match = re.match(rf"floorplan_(\w+?)_{level}\s", line)
        if match:
            rows.add(match.group(1))
    return rows


parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
parser.add_argument("level", choices=sorted(UTILIZATION))
parser.add_argument("--results", help="the flow's results folder of the level")
parser.add_argument("--config", help="the level's flow settings")
args = parser.parse_args()
results = Path(args.results or f"build/{args.level}/results/ihp-sg13g2/{args.level}/base")
config = settings(args.config or f"flow/{args.level}/config.mk")

if args.level == "warbler_rru":
    check_top(args.level, results, config)
else:
    check_partition(args.level, results, config)

listed = pending_rows(args.level)
failed_checks = {re.match(r"FAIL (\w+):", line).group(1) for line in failures}
open_items = [line for line in failures if re.match(r"FAIL (\w+):", line).group(1) in listed]
failures = [line for line in failures if line not in open_items]
for check in sorted(listed - failed_checks):
    fail("pending", f"signoff/pending lists floorplan_{check}_{args.level}, but nothing fails under it")
for line in open_items:
    print(line.replace("FAIL", "OPEN", 1) + f" (listed in signoff/pending)")
for line in failures:
    print(line)
verdict = "FAILED" if failures else "open" if open_items else "passed"
print(f"{args.level}: floorplan check {verdict}", flush=True)
os._exit(1 if failures else 0)
