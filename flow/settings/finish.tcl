# ============================================================================
# finish.tcl    Fill cells and physical-only cells left out of netlists
# ============================================================================

# Plain fill, two and one sites wide, in every Vt: the filler takes the Vt
# of the cells around each gap. Decap cells added after routing could break
# spacing to the wires.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cells with no logic, left out of the final netlist
set physical_cells [concat $fill_cells TAPCELL_ASAP7_75t_R]
