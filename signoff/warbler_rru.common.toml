# The top's sign-off configuration, without its DRC decks: warbler_rru.toml runs the kit's main rules,
# warbler_rru_extra_drc.toml its extra rules alone.
include = "signoff/warbler_rru.limits.toml"
design = "designs/warbler_rru.json"

[vars]
views = "build/warbler_rru/partition"
routed = "heco"
flow = "base"

[files]
synth = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/$flow/1_2_yosys.v"
odb = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/$routed/6_final.odb"
gds = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/$routed/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SPARE CELLS
# The spare groups (spare_*, flow/common/spares.tcl) need no entry. Their flops are on the chains and are compared
# with scan_en held at 0 as [[inserted]] says, their other outputs are open and their inputs tied, and structure,
# equiv, rtl and crossings pass with them (run devx).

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
