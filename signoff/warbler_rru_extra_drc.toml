include = "signoff/warbler_rru.common.toml"

# The kit's extra DRC rules on the top's GDS, run alone by make drc-extra (signoff/warbler_rru.toml leaves them out).
[decks]
extra_rules = true
