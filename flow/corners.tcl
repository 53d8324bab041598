# ============================================================================
# corners.tcl    Slow and fast scenes, and the stage summary
# ============================================================================

# The setup script reads the slow cell views alone. The fast views join them
# here, and each scene takes its own set; the macros have one view, in both.
proc define_slow_fast_scenes {} {
    foreach library $::env(FLOW_FAST_LIBS) {
        read_liberty $library
    }
    define_scene ss -liberty [concat $::env(FLOW_SLOW_LIBS) $::env(FLOW_MACRO_LIBS)]
    define_scene ff -liberty [concat $::env(FLOW_FAST_LIBS) $::env(FLOW_MACRO_LIBS)]
    setup_wires
}

# Worst and total slack at each scene, area and instances, one per line
proc write_stage_summary {path} {
    set summary [open $path w]
    foreach scene {ss ff} {
        set handle [sta::find_scene $scene]
        foreach {side name} {max setup min hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle $side]]
            puts $summary [format "%-22s %10.1f" ${name}_wns_${scene}_ps $worst]
            puts $summary [format "%-22s %10.1f" ${name}_tns_${scene}_ps $total]
        }
    }
    puts $summary [format "%-22s %10.1f" cell_area_um2 [expr {[rsz::design_area] * 1e12}]]
    puts $summary [format "%-22s %10d" instances [llength [[ord::get_db_block] getInsts]]]
    close $summary
}
