include = "signoff/head_channel.limits.toml"
design = "designs/head_channel.json"

[vars]
routed = "eco1"
flow = "base"

[files]
synth = "build/head_channel/results/ihp-sg13g2/head_channel/$flow/1_2_yosys.v"
odb = "build/head_channel/results/ihp-sg13g2/head_channel/$routed/6_final.odb"
gds = "build/head_channel/results/ihp-sg13g2/head_channel/$routed/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SPARE CELLS
# The spare groups (spare_*, flow/common/spares.tcl) need no entry. Their flops are on the chains and are compared
# with scan_en held at 0 as [[inserted]] says, their other outputs are open and their inputs tied, and structure,
# equiv, rtl and crossings pass with them (run devx).

[[mode]]
name = "func"
sdc = ["constraints/head_channel.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/head_channel.sdc"]
vars = { MODE = "shift" }

[[timing.port]]
name = ["outer_out_*"]
modes = ["func"]
input_ns = [-0.3, 4.8]
output_ns = [-0.3, 4.8]

[[timing.port]]
name = ["outer_head_in*", "outer_cmd_*", "rst_n", "scan_*", "test_mode"]
modes = ["func"]
input_ns = [-0.3, 4.25]
output_ns = [-0.3, 4.25]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.2, 4.25]
output_ns = [-0.05, 4.25]

[[timing.port]]
name = ["outer_head_in*", "outer_cmd_*", "outer_out_*", "rst_n", "scan_*", "test_mode"]
modes = ["shift"]
input_ns = [-0.3, 20.1]
output_ns = [-0.3, 20.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.2, 20.1]
output_ns = [-0.05, 20.1]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and the chains are stitched after global placement"
