# Release 1.1's sign-off: the track mask, an ECO on the routed top of release 1.0 (signoff/warbler_rru_mask.common.toml).
include = "signoff/warbler_rru_mask.common.toml"

# DRC with the kit's main rules; make drc-extra-mask runs the extra rules alone on the same GDS.
[decks]
extra_rules = false
