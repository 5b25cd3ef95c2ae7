# fill goes in ahead of the router, so that its rails are routed around like any cell's
filler_placement $::env(FILL_CELLS)
check_placement
