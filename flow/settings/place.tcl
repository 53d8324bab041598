# ============================================================================
# place.tcl    Global and detailed placement, repair
# ============================================================================

# Target density of global placement; the macros take half the core, so
# the logic is held together rather than spread thin
set place_density      0.55

# Setup margin of repair at placement (ps)
set setup_margin       0.0
