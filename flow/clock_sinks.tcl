# ============================================================================
# clock_sinks.tcl    Insertion delay and skew over every clock sink
# ============================================================================

source flow/setup.tcl

# One corner a session, as for the views, so that no arrival mixes corners
set corner  $::env(CLOCK_CORNER)
set reports [file join $build_dir reports]
file mkdir $reports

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
    error "CLOCK_CORNER is '$corner'; it must be ss or ff"
}
define_scene $corner -liberty $libraries
setup_wires

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::extraction_options
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Arrivals at register and macro clock pins
# ----------------------------------------------------------------------------
# The derates are taken out, so that the skew is that of the tree alone.
# Clock gates are not sinks; their own registers are.
unset_timing_derate

set macro_masters {fakeram7_256x256 fakeram7_256x34 fakeregfile_64x64}
set report [open [file join $reports clock_sinks_$corner.txt] w]
puts $report [format "%-11s %-9s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]

set sink_count 0
foreach clock {clk_core clk_notice} {
    set groups [dict create registers {} macros {} all {}]
    foreach pin [get_pins -hierarchical -filter "is_register_clock==true"] {
        set names {}
        foreach pin_clock [get_property $pin clocks] {
            lappend names [get_name $pin_clock]
        }
        if {[lsearch -exact $names $clock] < 0} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set master  [get_property [get_property $pin instance] ref_name]
        set group   [expr {[lsearch -exact $macro_masters $master] >= 0 ? "macros" : "registers"}]
        dict lappend groups $group $arrival
        dict lappend groups all $arrival
    }

    foreach group {registers macros all} {
        set values [dict get $groups $group]
        if {[llength $values] == 0} {
            puts $report [format "%-11s %-9s %6d" $clock $group 0]
            continue
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        puts $report [format "%-11s %-9s %6d %9.1f %9.1f %9.1f %9.1f" \
            $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    incr sink_count [llength [dict get $groups all]]
}
close $report

# A run that finds no sink has measured nothing
if {$sink_count == 0} {
    error "no register or macro clock pin found"
}
