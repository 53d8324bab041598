# ============================================================================
# settings.tcl    Names and kept cells of the release 1.2 ECO
# ============================================================================

# Prefix of the cells and nets that the patch brings
set eco_prefix        eco1_

# Cells that the sweep of dead gates never removes, whatever their load
set kept_cell_pattern {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|TAP|FILL|DECAP|fake)}

# Most hold rounds on the routed patch, each a full incremental route
set eco_hold_rounds   2

# Guard between the flow's extraction and sign-off's for hold (ps), in place
# of the release 1.1 flow's 2.5 ps, which the frozen base keeps. Sign-off's
# extraction of the release 1.1 layout read hold up to 2.62 ps below the
# flow's at the ends within 15.5 ps of hold, up to 3.02 ps within 18.5 ps
# and 3.24 ps within 20 ps, all at data registers of channel 0's data path
# (run record 013, section 8). The hold round aims at 8 ps plus this guard,
# and the hold correlation check compares the ends within 8 ps plus three
# guards of hold, so the guard has to exceed the largest gap in that wider
# window too.
set hold_correlation  3.5
