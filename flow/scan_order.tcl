# ============================================================================
# scan_order.tcl    Scan chains ordered again along the clock tree
# ============================================================================

# The clock tree stage sources this once the trees and the macro clocks
# stand, ahead of any hold repair, and lends it its block and procedures.
# Chain neighbours on one leaf net see next to no skew, so their shift paths
# meet hold through the flop's own clock-to-output.

source flow/settings/scan.tcl

proc is_scan_flop {inst} {
    expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}
}

proc inst_position {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

proc port_position {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Sinks of one input pin: the net below a tree cell, or the flop itself
proc sink_loads {iterm} {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
        return [list flop $inst]
    }
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL" && [$gate_output getNet] ne "NULL"} {
        return [list net [$gate_output getNet]]
    }
    if {[is_buffer_cell $inst]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
            return [list net $below]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Clock tree of each chain clock
# ----------------------------------------------------------------------------
# Each net of the tree becomes a node with the scan flops on it and the
# nets below it. A node keeps the count and the sum of its flops' positions,
# so that its centre is known before it is visited.
proc build_tree {net} {
    global tree_flops tree_children tree_weight tree_sum
    set name [$net getName]
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lassign [sink_loads $iterm] kind object
        if {$kind eq "flop"} {
            lappend flops $object
        } elseif {$kind eq "net"} {
            lappend children [build_tree $object]
        }
    }
    set weight [llength $flops]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [inst_position $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set kept {}
    foreach child $children {
        if {$tree_weight($child) == 0} continue
        lappend kept $child
        incr weight $tree_weight($child)
        lassign $tree_sum($child) x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set tree_flops($name)    $flops
    set tree_children($name) $kept
    set tree_weight($name)   $weight
    set tree_sum($name)      [list $sum_x $sum_y]
    return $name
}

proc tree_centre {name} {
    global tree_weight tree_sum
    lassign $tree_sum($name) x y
    list [expr {$x / $tree_weight($name)}] [expr {$y / $tree_weight($name)}]
}

proc group_centre {flops} {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [inst_position $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
}

proc nearest_flop {flops position} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach flop $flops {
        set reach [distance $position [inst_position $flop]]
        if {$reach < $best_distance} {
            set best $index
            set best_distance $reach
        }
        incr index
    }
    return $best
}

# Depth first through the tree, one group of flops for each leaf net. A
# net's own flops and the subtrees below it are taken nearest centre first,
# so that chain neighbours share a leaf net, and where they cannot, the
# deepest common tree cell.
proc order_tree {name position_name} {
    global tree_flops tree_children
    upvar $position_name position
    set items {}
    if {[llength $tree_flops($name)]} {
        lappend items [list flops $name [group_centre $tree_flops($name)]]
    }
    foreach child $tree_children($name) {
        lappend items [list tree $child [tree_centre $child]]
    }
    set groups {}
    while {[llength $items]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach item $items {
            set reach [distance $position [lindex $item 2]]
            if {$reach < $best_distance} {
                set best $index
                set best_distance $reach
            }
            incr index
        }
        lassign [lindex $items $best] kind item_name centre
        set items [lreplace $items $best $best]
        if {$kind eq "flops"} {
            lappend groups $tree_flops($item_name)
            set position $centre
        } else {
            lappend groups {*}[order_tree $item_name position]
        }
    }
    return $groups
}

# Flops of the groups in turn. A group starts at its flop nearest the one
# before and ends at its flop nearest the next group, and the walk between
# takes the nearest flop left at each step.
proc order_groups {groups position} {
    set ordered {}
    set count [llength $groups]
    for {set index 0} {$index < $count} {incr index} {
        set left [lindex $groups $index]
        set entry [nearest_flop $left $position]
        set first [lindex $left $entry]
        set left [lreplace $left $entry $entry]
        set last ""
        if {$index + 1 < $count && [llength $left]} {
            set exit [nearest_flop $left [group_centre [lindex $groups [expr {$index + 1}]]]]
            set last [lindex $left $exit]
            set left [lreplace $left $exit $exit]
        }
        lappend ordered $first
        set position [inst_position $first]
        while {[llength $left]} {
            set next [nearest_flop $left $position]
            set flop [lindex $left $next]
            set left [lreplace $left $next $next]
            lappend ordered $flop
            set position [inst_position $flop]
        }
        if {$last ne ""} {
            lappend ordered $last
            set position [inst_position $last]
        }
    }
    return $ordered
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The first flop of a chain takes the net behind the scan input's own
# buffers. The last flop drives the pin that leads to the scan output alone,
# through the output's buffers.
proc chain_head {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[is_scan_flop $inst] || ![is_buffer_cell $inst]} break
        set net [output_net $inst]
    }
    return $net
}

proc chain_tail {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "$port: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst] || ![is_buffer_cell $inst]} break
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set loads 0
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set sink $input
        set net [$input getNet]
        if {$loads != 1 || [llength [$net getBTerms]]} break
    }
    return $sink
}

# Buffers and inverters left driving nothing, and their nets, go.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [is_scan_flop $driver] || ![is_buffer_cell $driver]} {
            return
        }
        set input_net [input_net $driver]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::scan_cells_removed
        set net $input_net
    }
}

# Scan flops from the scan input to the scan output, traced backwards
proc traced_chain {chain} {
    set start "$::scan_in_port\[$chain\]"
    set net [[$::block findBTerm "$::scan_out_port\[$chain\]"] getNet]
    set flops {}
    while {$start ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [llength $flops] > [llength $::scan_flops]} {
            error "chain $chain is broken after [llength $flops] flops"
        }
        if {[is_scan_flop $driver]} {
            lappend flops $driver
            set net [[$driver findITerm SI] getNet]
        } elseif {[is_buffer_cell $driver]} {
            set net [input_net $driver]
        } else {
            error "chain $chain passes through [$driver getName]"
        }
        if {$net eq "NULL"} {
            error "chain $chain is open after [llength $flops] flops"
        }
    }
    return [lreverse $flops]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
set scan_flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_unused_spare $inst]} {
        lappend scan_flops $inst
    }
}

# Synchroniser stages go as pairs, so that a first stage drives only its
# second stage, also through SI, and no chain ends on it.
set second_stage {}
foreach inst $scan_flops {
    set name [$inst getName]
    if {![string match $sync_first_stage $name]} continue
    set second [$block findInst [string map [list $sync_first_word $sync_second_word] $name]]
    if {$second eq "NULL"} {
        error "synchroniser stage $name has no second stage"
    }
    dict set second_stage $name $second
}

set ordered_flops {}
set ordered_count 0
set flop_clock {}
dict for {clock chain_range} $scan_chains {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $clock"
    }
    lassign $chain_range first_chain chain_count
    set position [port_position "$scan_in_port\[$first_chain\]"]
    set start $position
    set flops [order_groups [order_tree [build_tree [$bterm getNet]] position] $start]
    foreach flop $flops {
        dict set flop_clock [$flop getName] $clock
    }
    dict set ordered_flops $clock $flops
    incr ordered_count [llength $flops]
}
if {$ordered_count != [llength $scan_flops] || [dict size $flop_clock] != [llength $scan_flops]} {
    error "$ordered_count scan flops below the chain clocks, [llength $scan_flops] in the design"
}

set second_names {}
dict for {first second} $second_stage {
    if {[dict get $flop_clock $first] ne [dict get $flop_clock [$second getName]]} {
        error "synchroniser stages $first and [$second getName] are on different clocks"
    }
    lappend second_names [$second getName]
}
set ordered_units {}
dict for {clock flops} $ordered_flops {
    set units {}
    foreach flop $flops {
        set name [$flop getName]
        if {$name in $second_names} continue
        set unit [list $flop]
        if {[dict exists $second_stage $name]} {
            lappend unit [dict get $second_stage $name]
        }
        lappend units $unit
    }
    dict set ordered_units $clock $units
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------
set chains {}
dict for {clock chain_range} $scan_chains {
    lassign $chain_range first_chain chain_count
    set units [dict get $ordered_units $clock]
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set target [expr {double($total) / $chain_count}]
    set chain $first_chain
    set placed 0
    set members {}
    set unit_count [llength $units]
    for {set index 0} {$index < $unit_count} {incr index} {
        foreach flop [lindex $units $index] {
            lappend members $flop
            incr placed
        }
        set last_unit [expr {$index == $unit_count - 1}]
        set chain_full [expr {$placed >= round($target * ($chain - $first_chain + 1))}]
        if {$last_unit || ($chain_full && $chain < $first_chain + $chain_count - 1)} {
            dict set chains $chain [list $clock $members]
            incr chain
            set members {}
        }
    }
    if {$chain != $first_chain + $chain_count} {
        error "$clock: [expr {$chain - $first_chain}] chains ordered, $chain_count asked"
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The ends are found before any pin moves. Every SI pin and every scan
# output path is then taken off and joined again in the new order.
set heads {}
set tails {}
dict for {chain entry} $chains {
    dict set heads $chain [chain_head "$scan_in_port\[$chain\]"]
    dict set tails $chain [chain_tail "$scan_out_port\[$chain\]"]
}

set old_nets {}
set old_wire 0
foreach flop $scan_flops {
    set si [$flop findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_wire [expr {$old_wire + [distance [inst_position [$iterm getInst]] [inst_position $flop]]}]
        }
    }
    lappend old_nets [$net getName]
    $si disconnect
}
dict for {chain sink} $tails {
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect
}

set new_wire 0
dict for {chain entry} $chains {
    lassign $entry clock flops
    set previous [dict get $heads $chain]
    set previous_flop ""
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        if {$previous_flop ne ""} {
            set new_wire [expr {$new_wire + [distance [inst_position $previous_flop] [inst_position $flop]]}]
        }
        set previous [[$flop findITerm QN] getNet]
        set previous_flop $flop
        if {$previous eq "NULL"} {
            error "scan flop [$flop getName] drives no net from QN"
        }
    }
    [dict get $tails $chain] connect $previous
}

set scan_cells_removed 0
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_unloaded $net
    }
}

# ----------------------------------------------------------------------------
# Check and report
# ----------------------------------------------------------------------------
set chain_report [open [file join $build_dir reports scan_chains.txt] w]
puts $chain_report "# chain, clock and length, then each flop in shift order from scan_in"
puts $chain_report "# ordered along the clock tree at the clock tree stage"
dict for {chain entry} $chains {
    lassign $entry clock flops
    set traced [traced_chain $chain]
    if {[lmap flop $traced {$flop getName}] ne [lmap flop $flops {$flop getName}]} {
        error "chain $chain does not trace as ordered"
    }
    puts [format "chain %2d on %-10s %5d flops" $chain $clock [llength $flops]]
    puts $chain_report "chain $chain $clock [llength $flops]"
    set position 0
    foreach flop $flops {
        puts $chain_report "  $position [string map {\\ {}} [$flop getName]]"
        incr position
    }
}
close $chain_report
puts [format "scan chains: shift wire %.0f um before, %.0f um after; %d cells removed" \
          [expr {$old_wire / double($dbu)}] [expr {$new_wire / double($dbu)}] $scan_cells_removed]
