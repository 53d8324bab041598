# ============================================================================
# eco.tcl    Closing repair of setup, hold and slew on the routed design
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

# The constraints are read once the wires are extracted, so that the port
# budgets take the mean clock arrival of the routed tree.
set ::clock_tree_built 1
read_db [stage_db 5_2_route]
define_slow_fast_scenes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::extraction_options
read_sdc $::env(FLOW_SDC)

set block   [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports
file delete -force $reports/eco_drc.rpt

proc extract {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules {*}$::extraction_options
}

# Setup and hold under their aims at either scene, and limit violations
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

# The setup repair leaves clock gates and the kept port buffers as they are,
# so those on a gate enable that misses the setup margin take the SLVT cell
# of their size, and a gate that still misses in the next round takes its
# clock through one more buffer. Gates sit high in the tree and see their clock early, which
# makes enables from ports the tightest paths (fab_out_ready into the
# outbound request gates).
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc to_slvt {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return 0
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [escaped [$inst getName]]] ${stem}SL
    $inst setDoNotTouch $kept
    return 1
}

proc speed_up_clock_gates {} {
    set swapped {}
    foreach inst [$::block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [get_pins -quiet [escaped [$inst getName]]/ENA]
        if {$enable eq "" || [get_property $enable slack_max] >= $::setup_margin} continue
        set path [find_timing_paths -to $enable -path_delay max]
        foreach point [get_property $path points] {
            set cell [$::block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
            if {$cell eq "NULL" || $cell eq $inst} continue
            if {[$cell isDoNotTouch] && [string match BUF* [[$cell getMaster] getName]] && [to_slvt $cell]} {
                lappend swapped [$cell getName]
            }
        }
        if {[to_slvt $inst]} {
            lappend swapped [$inst getName]
            continue
        }

        # A gate that is SLVT already takes its clock one buffer later, once.
        set name [$inst getName]
        if {[dict exists $::delayed_gates $name]} continue
        set delay_name gate_delay_[dict size $::delayed_gates]
        insert_buffer -load_pins [get_pins [escaped $name]/CLK] -buffer_cell $::gate_delay_cell \
            -buffer_name $delay_name -net_name ${delay_name}_net
        dict set ::delayed_gates $name $delay_name
        lappend swapped "$name (clock through $delay_name)"
    }
    return $swapped
}
set delayed_gates {}
set gate_delay_cell BUFx4_ASAP7_75t_L

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [$::block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

write_stage_summary $reports/eco_before.txt

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# A round repairs on extracted wires, places only new and resized cells,
# and routes again the nets whose pins were added, changed or moved.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set found [misses]
    puts "eco round $round: [expr {[llength $found] ? [join $found {, }] : {nothing to repair}}]"
    if {![llength $found]} break

    set before [placement_snapshot]
    global_route -start_incremental
    repair_design
    set gates [speed_up_clock_gates]
    puts "eco round $round: [llength $gates] clock gates and port buffers to SLVT [join $gates {, }]"
    repair_timing -setup -setup_margin $setup_margin

    # Only ends under the hold aim get buffers. Padded beyond it as well, 63
    # ends took 2,815 buffers here in release 1.0.
    repair_timing -hold -hold_margin $hold_aim {*}$hold_repair_options
    set port_nets [keep_port_buffers]

    # Cells that stand as they stood are locked while the new ones are placed.
    set locked {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lrange [dict get $before $name] 1 2] eq [$inst getLocation]
            && $inst ni $changed} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $port_nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco round $round: [llength $changed] new or resized cells, [dict size $touched] nets routed again"

    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    detailed_route \
        -output_drc         $reports/eco_drc.rpt \
        -droute_end_iter    $route_end_iteration \
        -droute_time_limit  $route_time_limit \
        -verbose 1
    extract
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set routed [design_is_routed]
write_stage_summary $reports/eco_summary.txt
set summary [open $reports/eco_check.txt w]
puts $summary "misses_left       [llength [misses]]"
puts $summary "router_violations $violations"
puts $summary "routed            $routed"
close $summary

if {$violations > 0 || !$routed} {
    write_db [file join $build_dir 5_3_eco_failed.odb]
    error "ECO route left $violations violations (routed: $routed)"
}

write_db [stage_db 5_3_eco]
