# ============================================================================
# settings.tcl    Names and kept cells of the release 1.2 ECO
# ============================================================================

# Prefix of the cells and nets that the patch brings
set eco_prefix        eco1_

# Cells that the sweep of dead gates never removes, whatever their load
set kept_cell_pattern {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|TAP|FILL|DECAP|fake)}

# Most hold rounds on the routed patch, each a full incremental route
set eco_hold_rounds   2
