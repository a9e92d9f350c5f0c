include = "signoff/head_channel.limits.toml"
design = "designs/head_channel.json"

[files]
synth = "build/head_channel/results/ihp-sg13g2/head_channel/base/1_2_yosys.v"
odb = "build/head_channel/results/ihp-sg13g2/head_channel/base/6_final.odb"
gds = "build/head_channel/results/ihp-sg13g2/head_channel/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/head_channel.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/head_channel.sdc"]
vars = { MODE = "shift" }
