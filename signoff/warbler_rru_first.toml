# Release 1.2's sign-off: the first group request after the solve, an ECO on the routed top of release 1.1
# (signoff/warbler_rru_first.common.toml).
include = "signoff/warbler_rru_first.common.toml"

# DRC with the kit's main rules; make drc-extra-first runs the extra rules alone on the same GDS.
[decks]
extra_rules = false
