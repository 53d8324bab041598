# ============================================================================
# views.tcl    Abstract, timing model, parasitics and netlist of one corner
# ============================================================================

source flow/setup.tcl
source flow/settings/finish.tcl

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
set corner    $::env(VIEW_CORNER)
set views_dir [file join $build_dir views]
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Constraints without the clock ports' driving cell
# ----------------------------------------------------------------------------
# The model would count that cell into every arc. A copy of the constraints
# is made without it; the committed files stay as they are.
set constraints_dir [file dirname $::env(FLOW_SDC)]
set model_sdc_dir   [file join $views_dir sdc_$corner]
file mkdir $model_sdc_dir
foreach path [glob [file join $constraints_dir *.sdc]] {
    set source [open $path]
    set lines  [split [read $source] "\n"]
    close $source
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\s} $line] && [regexp {clk_core|clk_notice} $line]} continue
        lappend kept $line
    }
    set copy [open [file join $model_sdc_dir [file tail $path]] w]
    puts -nonewline $copy [join $kept "\n"]
    close $copy
}

# ----------------------------------------------------------------------------
# Design and this corner's libraries
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_db [stage_db 6_final]

if {$corner eq "ss"} {
    set libraries [concat $::env(FLOW_SLOW_LIBS) $::env(FLOW_MACRO_LIBS)]
} elseif {$corner eq "ff"} {
    foreach library $::env(FLOW_FAST_LIBS) {
        read_liberty $library
    }
    set libraries [concat $::env(FLOW_FAST_LIBS) $::env(FLOW_MACRO_LIBS)]
} else {
    error "VIEW_CORNER is '$corner'; it must be ss or ff"
}
define_scene $corner -liberty $libraries

setup_wires

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners' files hold the
# same wires; each is written from its own session for the integrator. The
# constraints follow the wires, so that the port budgets take the mean clock
# arrival of the routed tree.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $views_dir $::env(TOP)_$corner.spef]
read_spef -corner $corner [file join $views_dir $::env(TOP)_$corner.spef]
read_sdc [file join $model_sdc_dir [file tail $::env(FLOW_SDC)]]

write_timing_model -scene $corner -library_name $::env(TOP)_$corner -cell_name $::env(TOP) \
    [file join $views_dir $::env(TOP)_$corner.lib]

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints (once, with the slow corner)
# ----------------------------------------------------------------------------
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $::env(TOP).lef]
    write_verilog -remove_cells $physical_cells [file join $views_dir $::env(TOP).v]
    set sdc_copy [file join $views_dir sdc]
    file mkdir $sdc_copy
    foreach path [glob [file join $constraints_dir *.sdc]] {
        file copy -force $path $sdc_copy
    }
}
