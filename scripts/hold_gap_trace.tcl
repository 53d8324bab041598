# ============================================================================
# hold_gap_trace.tcl    Hold paths on the flow's and sign-off's parasitics
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/eco.tcl

set ::clock_tree_built 1
read_db [stage_db 6_final]
define_slow_fast_scenes
set block     [ord::get_db_block]
set trace_dir $::env(TRACE_DIR)
file mkdir $trace_dir

set end_count 20
set window    20.0

proc pin_of {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Hold slack of every register data pin, worse scene
proc register_holds {} {
    set holds {}
    foreach inst [$::block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        foreach pin {D SI} {
            set name [$inst getName]/$pin
            dict set holds $name [get_property [pin_of $name] slack_min]
        }
    }
    return $holds
}

proc scene_hold {name scene} {
    set path [lindex [find_timing_paths -path_delay min -to [pin_of $name] -scenes $scene] 0]
    return [get_property $path slack]
}

proc write_holds {holds path} {
    set handle [open $path w]
    dict for {name slack} $holds {
        puts $handle [format "%s %.3f" $name $slack]
    }
    close $handle
}

proc report_traced {traced path} {
    set handle [open $path w]
    close $handle
    foreach entry $traced {
        lassign $entry name scene start
        set handle [open $path a]
        puts $handle "TRACE $name $scene $start"
        close $handle
        report_checks -path_delay min -from [pin_of $start] -to [pin_of $name] -scenes $scene \
            -format full_clock_expanded -fields {slew cap input_pins nets fanout} \
            -digits 3 -no_line_splits >> $path
    }
}

# ----------------------------------------------------------------------------
# Flow's extraction
# ----------------------------------------------------------------------------
# Couplings are kept in the file for the net comparison. The timer grounds
# them, as it does those of sign-off's file, so hold reads as in the closing
# repair.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -coupling_threshold 0.1
write_spef $trace_dir/flow.spef
read_spef $trace_dir/flow.spef
read_sdc $::env(FLOW_SDC)
set flow [register_holds]
write_holds $flow $trace_dir/holds_flow.txt

# ----------------------------------------------------------------------------
# Sign-off's parasitics
# ----------------------------------------------------------------------------
read_spef -corner ss $::env(SIGNOFF_SPEF_SS)
read_spef -corner ff $::env(SIGNOFF_SPEF_FF)
set signoff [register_holds]
write_holds $signoff $trace_dir/holds_signoff.txt

# Ends near hold with the largest gap
set candidates {}
dict for {name flow_slack} $flow {
    if {$flow_slack > $window} continue
    lappend candidates [list $name [expr {$flow_slack - [dict get $signoff $name]}]]
}
if {[llength $candidates] == 0} {
    error "no register end lies within $window ps of hold"
}
set worst [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$end_count - 1}]]

# Both reports follow the start of the sign-off path at its worse scene
set traced {}
foreach entry $worst {
    set name  [lindex $entry 0]
    set scene [expr {[scene_hold $name ss] <= [scene_hold $name ff] ? "ss" : "ff"}]
    set path  [lindex [find_timing_paths -path_delay min -to [pin_of $name] -scenes $scene] 0]
    lappend traced [list $name $scene [get_full_name [get_property $path startpoint]]]
}
report_traced $traced $trace_dir/paths_signoff.rpt

read_spef $trace_dir/flow.spef
report_traced $traced $trace_dir/paths_flow.rpt
