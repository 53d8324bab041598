# ============================================================================
# cts.tcl    Clock trees, then setup and hold repair at both corners
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/cts.tcl

load_stage 3_3_place
define_slow_fast_scenes

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file join $build_dir reports]
file mkdir $reports

proc is_buffer_cell {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        return 0
    }
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets below a clock net through buffers and inverters, not through gates:
# {net driving_instance} for each net that reaches a register clock pin
proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {[is_buffer_cell $inst]} {
                set below [output_net $inst]
                if {$below ne "NULL"} {
                    lappend pending $below
                }
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]
                      && [$inst findITerm GCLK] eq "NULL"} {
                set has_registers 1
            }
        }
        if {$has_registers} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            lappend leaves [list $net $driver]
        }
    }
    return $leaves
}

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The builder would put the SRAMs on a separate macro tree, clocked well ahead
# of their registers. Their clock pins are taken off here and hung on the
# register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list   $clock_buffers \
    -root_buf   $clock_root_buffer \
    -max_skew   $clock_max_skew \
    -max_slew   $clock_max_slew \
    -apply_ndr  none

# A clock with few registers can be left without a tree; it gets one buffer
# behind its port, so that its sinks see a sized driver.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [$clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        set sinks 0
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[is_buffer_cell [$iterm getInst]]} {
                set buffered 1
            } else {
                incr sinks
            }
        }
        if {!$buffered && $sinks > 0 && $sinks <= $small_clock_sinks} {
            insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
                -buffer_name ${clock_name}_root -net_name ${clock_name}_root
            puts "$clock_name: $sinks sinks, one root buffer"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------
# Each macro clock pin gets a copy of the nearest leaf buffer of its own
# clock, driven from that leaf buffer's input, so that the macro sees the
# arrival of the registers around it. Once the constraints are read again,
# the copy moves up the tree as far as the macro's hold asks.
set macro_index 0
set macro_copies {}
foreach entry $macro_clock_pins {
    lassign $entry iterm root_name
    set inst  [$iterm getInst]
    set pin   [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set best ""
    set best_distance 1e30
    foreach leaf [register_leaves [$block findNet $root_name]] {
        lassign $leaf net driver
        if {$driver eq "NULL" || ![is_buffer_cell $driver]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        # No buffered leaf on this clock: the pin goes back on its own net.
        $iterm connect [$block findNet $root_name]
        puts "[$inst getName]/[[$iterm getMTerm] getName]: no leaf buffer on $root_name"
        continue
    }

    # The copy stands just outside the macro edge that carries the pin.
    set box    [$inst getBBox]
    set offset [expr {round($macro_buffer_offset * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $offset}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    $iterm connect [input_net $best]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set copy [insert_buffer -load_pins [get_pins $pin_name] \
                  -buffer_cell [[$best getMaster] getName] \
                  -buffer_name macro_clock_$macro_index -net_name macro_clock_$macro_index \
                  -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
    lappend macro_copies [get_name $copy] $pin_name
    puts [format "%-40s on %-30s %6.1f um from its leaf" $pin_name [[input_net $best] getName] \
              [expr {$best_distance / double($dbu)}]]
    incr macro_index
}

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
source flow/scan_order.tcl

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets that drive only tree cells are the trunk; leaf nets keep the default.
create_ndr -name $trunk_rule -width {*1} -spacing $trunk_spacing
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[is_buffer_cell [$iterm getInst]]} {
            incr tree_loads
        }
    }
    if {$loads > 0 && $loads == $tree_loads} {
        assign_ndr -ndr $trunk_rule -net [$net getName]
        incr trunk_nets
    }
}
puts "trunk nets with $trunk_rule: $trunk_nets"

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The constraints are read afresh into an empty mode. Read again on top of
# the first reading, the scan enable's delays on both clocks come out unlike
# those of a session that reads them once, as sign-off does.
estimate_parasitics -placement
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Macro clocks ahead of their registers
# ----------------------------------------------------------------------------
# The SRAMs hold each input for 50 ps after their clock, longer than a
# launching flop's clock-to-output at FF (about 36 ps), so a macro clocked
# with its registers needs hold buffers on most write-data pins. Each macro's
# clock buffer is instead fed one tree level higher at a time, a buffer stage
# ahead of the registers, while its inputs miss the hold aim and their setup
# keeps the floor.
proc macro_input_pins {clock_pin} {
    set pins {}
    foreach edge [get_timing_edges -from $clock_pin] {
        set pin [get_property $edge to_pin]
        if {[get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc worst_slack {pins property} {
    set worst 1e30
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin $property])}]
    }
    return $worst
}

estimate_parasitics -placement
foreach {copy_name pin_name} $macro_copies {
    set copy   [$block findInst $copy_name]
    set inputs [macro_input_pins [get_pins $pin_name]]
    foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        }
    }
    set hold_before  [worst_slack $inputs slack_min]
    set setup_before [worst_slack $inputs slack_max]
    set levels 0
    while {[worst_slack $inputs slack_min] < $hold_margin} {
        set net [$input getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer_cell $driver]} break
        $input disconnect
        $input connect [input_net $driver]
        estimate_parasitics -placement
        if {[worst_slack $inputs slack_max] < $macro_setup_floor} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            break
        }
        incr levels
    }
    puts [format "%-40s %d levels up, hold %6.1f to %6.1f ps, setup %6.1f to %6.1f ps" $pin_name $levels \
              $hold_before [worst_slack $inputs slack_min] $setup_before [worst_slack $inputs slack_max]]
}

report_clock_skew -scenes ss -digits 1 > $reports/cts_skew.txt
report_clock_latency -scenes ss -digits 1 >> $reports/cts_skew.txt
report_cts -out_file $reports/cts_tree.txt
write_stage_summary $reports/cts_before_repair.txt

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port needs a buffer of its own. Repair at placement can
# fold an input's buffer into logic; such an input gets a new one, kept from
# later repair.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [is_buffer_cell [[lindex $loads 0] getInst]]} continue
    set port_buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                         -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_cells [get_name $port_buffer]]
    puts "[$bterm getName]: [llength $loads] loads, port buffer [get_name $port_buffer]"
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene {ss ff} {
    report_clock_skew -scenes $scene -digits 1 >> $reports/cts_skew.txt
    report_clock_latency -scenes $scene -digits 1 >> $reports/cts_skew.txt
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -scenes {ss ff} -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
write_stage_summary $reports/cts_summary.txt

write_db [stage_db 4_1_cts]
