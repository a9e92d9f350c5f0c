import argparse
import os
from pathlib import Path

import odb

PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

failures = []


def load(path):
    if not Path(path).is_file():
        print(f"FAIL input: {path} does not exist", flush=True)
        os._exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return um(block, box.xMax() - box.xMin()) * um(block, box.yMax() - box.yMin())


def cell_areas(block):
    """Area of logic cells (buffers, tree and ties included) and of physical-only cells, in um2."""
    logic, physical = 0.0, 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore():
            continue
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.getType() in PHYSICAL:
            physical += area
        else:
            logic += area
    return logic, physical


def partition_level(path, planned):
    block = load(path)
    core = box_area(block, block.getCoreArea())
    logic, physical = cell_areas(block)
    macros = sum(box_area(block, inst.getBBox()) for inst in block.getInsts() if inst.isBlock())
    utilization = 100 * (logic + macros) / core
    print(f"\n{block.getName()} ({path})")
    print(f"  core area          {core:12.0f} um2")
    print(f"  logic cells        {logic:12.0f} um2")
    print(f"  macros             {macros:12.0f} um2")
    print(f"  physical cells     {physical:12.0f} um2 (taps, antenna diodes, fill; not counted)")
    print(f"  utilization        {utilization:12.1f} %   (planned start {planned:.0f} %)")


def top_level(path, partition, planned, channel_max):
    block = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    copies = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == partition),
                    key=lambda inst: inst.getBBox().xMin())
    if len(copies) != 4:
        print(f"FAIL input: expected four instances of {partition}, found {len(copies)}", flush=True)
        os._exit(1)
    names = [inst.getName() for inst in copies]
    boxes = [inst.getBBox() for inst in copies]
    gaps = [um(block, boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(3)]
    height = um(block, boxes[0].yMax() - boxes[0].yMin())

    # The spine has no outline of its own. As in the plan, the channels beside it are as wide as those between
    # the partitions, and it spans the partitions' height.
    spine = gaps[1] - gaps[0] - gaps[2]
    logic, physical = cell_areas(block)
    free = box_area(block, core) - sum(box_area(block, box) for box in boxes)
    print(f"\n{block.getName()} ({path})")
    print(f"  die                {um(block, die.dx()):9.2f} x {um(block, die.dy()):.2f} um")
    print(f"  logic cells        {logic:12.0f} um2")
    print(f"  physical cells     {physical:12.0f} um2 (not counted)")
    print(f"  spine              {spine:9.2f} x {height:.2f} um")
    print(f"  utilization        {100 * logic / (spine * height):12.1f} %   of the spine (planned start {planned:.0f} %)")
    print(f"  utilization        {100 * logic / free:12.1f} %   of the core outside the partitions")

    # CHANNELS
    # Every cell of the top that stands in a channel or an edge band is counted, since the channels are meant to
    # carry wires only.
    regions = [("west edge band", die.xMin(), boxes[0].xMin()),
               (f"{names[0]} to {names[1]}", boxes[0].xMax(), boxes[1].xMin()),
               (f"{names[1]} to {names[2]} (spine and its channels)", boxes[1].xMax(), boxes[2].xMin()),
               (f"{names[2]} to {names[3]}", boxes[2].xMax(), boxes[3].xMin()),
               ("east edge band", boxes[3].xMax(), die.xMax())]
    cells = [inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().isCore() and inst.getMaster().getType() not in PHYSICAL]
    print("  channels and bands")
    for label, west, east in regions:
        inside = sum(1 for box in cells if box.xMin() >= west and box.xMax() <= east)
        print(f"    {label:48s} {um(block, east - west):8.2f} um  {inside:6d} cells")
    for label, width in (("north edge band", die.yMax() - boxes[0].yMax()),
                         ("south edge band", boxes[0].yMin() - die.yMin())):
        print(f"    {label:48s} {um(block, width):8.2f} um")
    for left, right, width in ((0, 1, gaps[0]), (2, 3, gaps[2])):
        if width > channel_max:
            failures.append(f"channel {names[left]} to {names[right]} is {width:.2f} um, over {channel_max:.0f} um")


parser = argparse.ArgumentParser(description="Utilization of each level and the channels of the top.")
parser.add_argument("--partition", help="the partition's final database")
parser.add_argument("--top", help="the top's final database")
parser.add_argument("--partition-name", default="head_channel")
parser.add_argument("--partition-planned", type=float, default=54.0)
parser.add_argument("--top-planned", type=float, default=52.0)
parser.add_argument("--channel-max", type=float, default=40.0)
args = parser.parse_args()
if not args.partition and not args.top:
    print("FAIL input: no database given", flush=True)
    os._exit(1)

if args.partition:
    partition_level(args.partition, args.partition_planned)
if args.top:
    top_level(args.top, args.partition_name, args.top_planned, args.channel_max)

for line in failures:
    print(f"FAIL {line}")
levels = " and ".join(level for level, path in (("partition", args.partition), ("top", args.top)) if path)
print(f"\nutilization and channels of the {levels}: {'FAIL' if failures else 'PASS'}", flush=True)
os._exit(1 if failures else 0)
