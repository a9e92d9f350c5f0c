# CLOCK ECO
# The delay cells of flow/warbler_rru/early_gates.tcl, on a routed database with sign-off's parasitics. Since run t8
# the clock hook inserts them before repair, so on such a database the round finds nothing to do and fails.
source flow/warbler_rru/early_gates.tcl
if {[delay_early_gates sg13g2_dlygate4sd1_1 0.4] == 0} {
  error "Clock ECO: no clock gate arrives 0.4 ns before the spine's mean, so there is nothing to do"
}
