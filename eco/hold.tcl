# ============================================================================
# hold.tcl    Second ECO round: whole-block timing, setup and hold repair
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
# The ECO folder (eco/NAME) holds the settings, registers and patches
set ::eco_name [file tail $::env(ECO_DIR)]
source [file join $::env(ECO_DIR) settings.tcl]

set ::clock_tree_built 1
read_db [stage_db 7_1_patch]
define_slow_fast_scenes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::extraction_options
read_sdc $::env(FLOW_SDC)

set block   [ord::get_db_block]
set reports [file join $build_dir reports]
file delete -force $reports/${::eco_name}_hold_drc.rpt

proc pin_of {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

# Hold at the sinks of the clock nets that the patch touched, on the flow's
# extraction
proc clock_sink_holds {path} {
    set rows {}
    set before [open $::reports/${::eco_name}_clock_sinks_before.txt]
    foreach line [split [read $before] "\n"] {
        if {[regexp {^#} $line] || [llength $line] < 4} continue
        lassign $line leaf register pin base_slack
        set inst [$::block findInst $register]
        set slack [get_property [pin_of $register/$pin] slack_min]
        set leaf_now [[[$inst findITerm CLK] getNet] getName]
        lappend rows [format "%-12s %-48s %-3s %8.1f %8.1f" $leaf_now $register $pin $base_slack $slack]
    }
    close $before
    set handle [open $path w]
    puts $handle "# leaf net, register, pin, hold slack (ps): release 1.1 on sign-off's parasitics, ECO on the flow's"
    puts $handle [join $rows "\n"]
    close $handle
}

# Ends of the patched cones, for the record of the flow's and sign-off's hold
proc cone_end_holds {path} {
    set handle [open $path w]
    puts $handle "# register, pin, setup and hold slack (ps) on the flow's extraction, worse scene"
    foreach register $::eco_registers {
        foreach pin {D SI} {
            set found [pin_of $register/$pin]
            puts $handle [format "%-48s %-3s %8.1f %8.1f" $register $pin \
                [get_property $found slack_max] [get_property $found slack_min]]
        }
    }
    close $handle
}

source [file join $build_dir ${::eco_name}_edits.tcl]
clock_sink_holds $reports/${::eco_name}_clock_sinks_patch.txt
cone_end_holds $reports/${::eco_name}_cone_ends_patch.txt
write_stage_summary $reports/${::eco_name}_hold_before.txt

proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extraction_options
}

# ----------------------------------------------------------------------------
# Hold round
# ----------------------------------------------------------------------------
# Every end under the hold aim gets buffers, ends of the release 1.1 layout
# included. The patched cones are timed on routed wires here for the first
# time, so setup is repaired too, on the patch's own cells.
set hold_aim [expr {$hold_margin + $hold_correlation}]

proc misses {} {
    set found {}
    foreach scene {ss ff} {
        set handle [sta::find_scene $scene]
        foreach {side name margin} [list max setup $::setup_margin min hold $::hold_aim] {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $handle $side]]
            if {$worst < $margin} {
                lappend found [format "%s %s %.1f ps" $name $scene $worst]
            }
        }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] \
                              capacitance [sta::max_capacitance_violation_count] \
                              fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            lappend found "$count $kind"
        }
    }
    return $found
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set start_names {}
foreach line [split [exec cat [file join $build_dir ${::eco_name}_old.v]] "\n"] {
    if {[regexp {^\s*\S+_ASAP7_75t_\S+\s+\\?(\S+)\s+\(} $line -> name]} {
        dict set start_names $name 1
    }
}

set added_total 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set found [misses]
    puts "$::eco_name hold round $round: [expr {[llength $found] ? [join $found {, }] : {nothing to repair}}]"
    if {![llength $found]} break

    # Cells of the start database keep their masters and places.
    set before_cells {}
    set locked {}
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $start_names [$inst getName]]} {
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    set before_pins [net_pins]

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_aim {*}$hold_repair_options
    keep_port_buffers

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_names $name] && [lrange [dict get $before_cells $name] 1 2] ne [$inst getLocation]} {
            error "$::eco_name hold round $round: $name of the start database moved"
        }
    }

    # Nets whose pins changed, and those of resized cells, whose pins may
    # lie elsewhere in the new master
    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set touched [dict keys $touched]
    foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set added [expr {[llength [$block getInsts]] - [dict size $before_cells]}]
    incr added_total $added
    puts "$::eco_name hold round $round: $added cells added, [llength $touched] nets routed again"

    global_route -end_incremental -congestion_report_file $reports/congestion_${::eco_name}_hold.rpt
    detailed_route \
        -output_drc         $reports/${::eco_name}_hold_drc.rpt \
        -droute_end_iter    $route_end_iteration \
        -droute_time_limit  $route_time_limit \
        -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas -jumper_only
        detailed_route \
            -output_drc         $reports/${::eco_name}_hold_drc.rpt \
            -droute_end_iter    $route_end_iteration \
            -droute_time_limit  $route_time_limit \
            -verbose 1
    }
    extract
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
clock_sink_holds $reports/${::eco_name}_clock_sinks_after.txt
cone_end_holds $reports/${::eco_name}_cone_ends_after.txt

set violations 0
if {[file exists $reports/${::eco_name}_hold_drc.rpt]} {
    set report [open $reports/${::eco_name}_hold_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set routed   [design_is_routed]
set antennas [check_antennas]
write_stage_summary $reports/${::eco_name}_hold_summary.txt
set summary [open $reports/${::eco_name}_hold_check.txt w]
puts $summary "misses_left       [llength [misses]]"
puts $summary "hold_cells_added  $added_total"
puts $summary "router_violations $violations"
puts $summary "antenna_nets      $antennas"
puts $summary "routed            $routed"
close $summary

if {$violations > 0 || !$routed || $antennas > 0} {
    write_db [file join $build_dir 5_3_eco_failed.odb]
    error "ECO hold round left $violations violations, $antennas antenna nets (routed: $routed)"
}

write_db [stage_db 5_3_eco]
