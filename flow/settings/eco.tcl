# ============================================================================
# eco.tcl    Margins and limits of the closing repair on routed wires
# ============================================================================

# A round runs while setup or hold stands under its margin, and aims at it
# (ps). Hold keeps 5 ps because a block's hold reads 4 to 6 ps worse in flat
# timing at the top than alone.
set setup_margin       5.0
set hold_margin        5.0

# Most repair rounds, each a full incremental route
set eco_rounds         2
