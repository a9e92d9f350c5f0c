include = "signoff/warbler_rru.limits.toml"
design = "designs/warbler_rru.json"

[files]
synth = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/1_2_yosys.v"
odb = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/6_final.odb"
gds = "build/warbler_rru/results/ihp-sg13g2/warbler_rru/base/6_final.gds"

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
lef = "build/warbler_rru/partition/head_channel.lef"
gds = "build/head_channel/results/ihp-sg13g2/head_channel/eco/6_final.gds"
lib = { slow = "build/warbler_rru/partition/head_channel_slow.lib", typical = "build/warbler_rru/partition/head_channel_typ.lib", fast = "build/warbler_rru/partition/head_channel_fast.lib" }
