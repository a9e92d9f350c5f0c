# The bench of release 1.2 on release 1.1's RTL, timing latency from 1.1's request cycle (make erased-latency).
include = "signoff/warbler_rru.limits.toml"
design = "designs/erased_latency_1.1.json"

[vars]
views = "build/warbler_rru/partition"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "head_channel"
lef = "$views/head_channel.lef"
gds = "build/head_channel/results/ihp-sg13g2/head_channel/eco1/6_final.gds"
lib = { slow = "$views/head_channel_slow.lib", typical = "$views/head_channel_typ.lib", fast = "$views/head_channel_fast.lib" }
