include = "signoff/warbler_rru_mask.common.toml"

# The extra rules run on one core; on release 1.0's top they took 15,003 s (run x2), beyond patience 3.
patience = 6

# The kit's extra DRC rules on the release 1.1 top's GDS, run alone by make drc-extra-mask
# (signoff/warbler_rru_mask.toml leaves them out).
[decks]
extra_rules = true
