include = "signoff/warbler_rru.common.toml"

# The extra rules run on one core, and on t10h2 KLayout had not finished at the 180-minute time-out of patience 3.
patience = 6

# The kit's extra DRC rules on the top's GDS, run alone by make drc-extra (signoff/warbler_rru.toml leaves them out).
[decks]
extra_rules = true
