#!/usr/bin/env python3
"""Bad input for scripts/drc_min_area.py: a copy of the top's GDS in which the partition loses the Via4 below one of
its edge-pin via landings (partition coordinates 0.96, 1405.3, behind outer_head_in2_valid). The Metal4 polygon there
shrinks from 0.1469 to 0.135 um2 in every copy, so the check must fail on the marker that sign-off reports there.

    $PYTHON_EXE tests/cases/drc_min_area/cut_via_pad.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
partition = layout.cell("head_channel")
point = db.DPoint(0.96, 1405.3).to_itype(layout.dbu)
removed = 0
for instance in list(partition.each_inst()):
    if instance.cell.name.startswith("VIA_Via4") and instance.bbox().contains(point):
        instance.delete()
        removed += 1
if removed != 1:
    sys.exit(f"expected one Via4 at {point} in head_channel, found {removed}")
layout.write(target)
print(f"removed {removed} Via4 from head_channel; wrote {target}")
