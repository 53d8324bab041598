# ============================================================================
# route.tcl    Global route capacity, repair margins and router limits
# ============================================================================

# Capacity held back on each layer for the detailed router (share of tracks)
set layer_adjustments  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Repair margins on global-route parasitics (ps)
set setup_margin       5.0
set hold_margin        8.0

# Detailed router: most iterations and wall time (s) before the run is cut
set route_end_iteration 64
set route_time_limit    5400
