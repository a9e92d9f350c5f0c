include = "signoff/warbler_rru_first.common.toml"

# The extra rules run on one core; on release 1.1's top they took 14,970 s (run x4), beyond patience 3.
patience = 6

# The kit's extra DRC rules on the release 1.2 top's GDS, run alone by make drc-extra-first
# (signoff/warbler_rru_first.toml leaves them out).
[decks]
extra_rules = true
