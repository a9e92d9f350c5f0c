# SETUP REPAIR AT PLACEMENT
# The block is judged at placement on setup slack, so the stock buffering is
# followed by setup repair with ideal clocks. Hold waits for the clock tree.
repair_timing_helper -setup
