# FILL BEFORE DETAILED ROUTING
# Fill cells are placed ahead of the router, so that it sees them. The list holds no decap cells.
filler_placement $::env(FILL_CELLS)
check_placement
