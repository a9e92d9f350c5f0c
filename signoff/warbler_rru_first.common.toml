# Release 1.2: the first group request after the solve, an ECO on the routed top of release 1.1 (variant mask) with
# 1.0's partitions. Read by signoff/warbler_rru_first.toml (the main rules) and signoff/warbler_rru_first_extra_drc.toml
# (the extra rules).
include = "signoff/warbler_rru.limits.toml"
design = "designs/warbler_rru_first.json"

[vars]
views = "build/warbler_rru/partition"
start = "mask"
routed = "first"

[files]
synth = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/first/1_2_yosys.v"
odb = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/$routed/6_final.odb"
gds = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/$routed/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/warbler_rru.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/warbler_rru.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "head_channel"
lef = "$views/head_channel.lef"
gds = "build/head_channel/results/ihp-sg13g2/head_channel/eco1/6_final.gds"
lib = { slow = "$views/head_channel_slow.lib", typical = "$views/head_channel_typ.lib", fast = "$views/head_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_q", "u_reset_sync.reset_n"]
modes = ["func"]
reason = "rst_n is asynchronous and only clears the reset synchronizer, whose release is retimed by two stages"

# THE ECO'S START
# Release 1.1's final top. Every 1.0 and 1.1 cell keeps its place, and the pins and outline stay.
[frozen]
start = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/$start/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 300
