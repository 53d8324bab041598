# ============================================================================
# eco.tcl    Margins and limits of the closing repair on routed wires
# ============================================================================

# A round runs while setup or hold stands under its margin, and aims at it
# (ps). Hold keeps 8 ps because a block's hold reads 4 to 6 ps worse in flat
# timing at the top than alone, and sign-off read 4.9 ps where 5 was aimed
# at. Setup keeps 15 ps, so that a slow output net of the outbound port gets
# its resize here and not at the edge of the sign-off tolerance.
set setup_margin      15.0
set hold_margin        8.0

# Sign-off extracts the routed layout with another engine, which reads hold
# lower than the flow's own extraction of the same layout: it puts a long
# segment's coupling at its far node and reads less capacitance on short
# low-layer nets. Hold is repaired this much past its margin (ps), and the
# hold correlation check compares the ends within the margin plus three
# guards, so the guard must exceed the largest gap in that window. On the
# folded RTL's first layout the largest gap within 23.3 ps was 5.04 ps.
set hold_correlation   5.1

# Most repair rounds, each a full incremental route
set eco_rounds         2
