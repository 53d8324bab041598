# ============================================================================
# pnr_options.tcl    Options of laypnr beyond OpenROAD's commands
# ============================================================================

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# By default repair_timing -hold in laypnr also pads ends that already meet
# -hold_margin, as too narrow for coupling and variation (RSZ-9495), for up
# to 0.6% of the area a call, and aims repaired ends past the margin. The
# flow's aims hold that margin already. In the closing repair of release 1.0
# this gave 2,815 buffers and 1,031 resized cells for 63 ends under 8 ps.
# -hold_missed_only repairs the ends that miss the aim and no others.
set hold_repair_options {-hold_missed_only}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# -for_timing hands the timer the extracted wires with coupling grounded and
# writes no SPEF. The hold of every register pin of the release 1.3 layout
# read the same as from a written SPEF read back with grounded coupling.
set extraction_options {-for_timing}
