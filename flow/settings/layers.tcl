# ============================================================================
# layers.tcl    Routing layers of signals, clocks and supplies
# ============================================================================

# Signals stay on M1 to M7; M8 and M9 carry the supply mesh alone
set signal_bottom_layer M2
set signal_top_layer    M7
set clock_bottom_layer  M4
