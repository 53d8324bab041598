# ============================================================================
# picture.tcl    Layout picture from a DEF
# ============================================================================

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only: supplies, rows and the physical cells hide them.
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/Fill cell"}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
