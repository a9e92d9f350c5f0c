include = "signoff/warbler_rru.common.toml"

# DRC with the kit's main rules. The extra rules took 9,997 and 10,204 s of the full runs on t6 and t7 (one core
# each, 0 violations both times), most of a make signoff. As in a release run of a design over 10,000 cells, the
# full run leaves them out; make drc-extra runs them alone on the same GDS, and runs/README.rst says on which GDS
# they last ran.
[decks]
extra_rules = false
