# Flat timing must fail with these constraints:
#   make flat-timing-func-slow CHECK_TOP_SDC=tests/cases/flat_timing_tight_clock/warbler_rru.sdc
source constraints/warbler_rru.sdc

# A setup uncertainty longer than the period leaves every register path short.
set_clock_uncertainty -setup 9.0 [get_clocks clk]
