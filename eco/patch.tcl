# ============================================================================
# patch.tcl    Functional patch of the routed release 1.1 database
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/finish.tcl
# The ECO folder (eco/NAME) holds the settings, registers and patches
set ::eco_name [file tail $::env(ECO_DIR)]
source [file join $::env(ECO_DIR) settings.tcl]

set block   NULL
set reports [file join $build_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Release 1.1 database, timed on sign-off's parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
define_slow_fast_scenes
read_spef -corner ss $::env(ECO_BASE_SPEF_SS)
read_spef -corner ff $::env(ECO_BASE_SPEF_FF)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

proc start_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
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

write_stage_summary $reports/${::eco_name}_before.txt
set start     [start_cells]
set start_pins [net_pins]

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------
# The database's netlist is written without physical cells and compared by
# name with the synthesis of the patched RTL.
set old_netlist [file join $build_dir ${::eco_name}_old.v]
set edits       [file join $build_dir ${::eco_name}_edits.tcl]
write_verilog -remove_cells $physical_cells $old_netlist
exec python3 scripts/eco_cones.py --new $::env(NETLIST) --old $old_netlist \
    --liberty {*}$::env(FLOW_SLOW_LIBS) {*}$::env(FLOW_MACRO_LIBS) \
    --registers $::env(ECO_REGISTERS) --prefix $eco_prefix --tcl $edits >@ stdout

source $edits

# Hold at the sinks of each new register's clock gate, before the patch
proc pin_of {name} {
    return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc clock_sink_holds {gate_names} {
    set rows {}
    foreach gate_name $gate_names {
        set gate [$::block findInst $gate_name]
        foreach leaf [tree_leaves [[$gate findITerm GCLK] getNet]] {
            foreach iterm [$leaf getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
                foreach pin {D SI} {
                    set slack [get_property [pin_of [$inst getName]/$pin] slack_min]
                    lappend rows [format "%-12s %-48s %-3s %8.1f" [$leaf getName] [$inst getName] $pin $slack]
                }
            }
        }
    }
    return $rows
}

set clock_gates {}
dict for {register source} $eco_clock_sources {
    lappend clock_gates [lindex $source 0]
}
set holds [open $reports/${::eco_name}_clock_sinks_before.txt w]
puts $holds "# leaf net, register, pin, hold slack (ps) on sign-off's parasitics, worse scene"
puts $holds [join [clock_sink_holds $clock_gates] "\n"]
close $holds

# ----------------------------------------------------------------------------
# Incremental session
# ----------------------------------------------------------------------------
remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc eco_make_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_make_cell {name cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no master $cell"
    }
    if {[lsearch -exact $::barred_names $cell] >= 0} {
        error "$cell is not on the cell list"
    }
    odb::dbInst_create $::block $master $name
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    set net  [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco edit: $inst_name/$pin to $net_name"
    }
    [$inst findITerm $pin] connect $net
}

proc eco_reconnect {inst_name pin net_name} {
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    $iterm disconnect
    eco_connect $inst_name $pin $net_name
}

set barred_names {}
foreach pattern $barred {
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend barred_names [get_name $cell]
    }
}
eco_apply

# ----------------------------------------------------------------------------
# Gates that no longer drive anything
# ----------------------------------------------------------------------------
# Only plain logic goes: registers, clock gates, macros and cells of the
# clock tree stay whatever their load.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set removed {}
set queue $eco_old_data_nets
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [net_loads $net] > 0 || [$net getSigType] eq "CLOCK"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set cell [[$driver getMaster] getName]
    if {[regexp $kept_cell_pattern $cell]} continue
    set inputs {}
    set dead 1
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[net_loads $other] > 0} {
                set dead 0
            }
        } else {
            lappend inputs [$other getName]
        }
    }
    if {!$dead} continue
    lappend removed "[$driver getName] $cell"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "$::eco_name: [llength $removed] gates removed"

proc net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# First places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, the new
# register last, and is legalized below.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new_cells $inst
    }
}
# A buffer that isolates a database net from its cone starts at the net's driver.
foreach name $eco_isolation_cells {
    set inst [$block findInst $name]
    set location [net_driver_location [[$inst findITerm A] getNet]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}
set unplaced {}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend unplaced $inst
    }
}
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set left {}
    foreach inst $unplaced {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                if {[[$other_inst getMaster] isBlock]} continue
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
            foreach bterm [$net getBTerms] {
                set pin_box [[lindex [$bterm getBPins] 0] getBBox]
                incr x [$pin_box xMin]
                incr y [$pin_box yMin]
                incr count
            }
        }
        if {$count == 0} {
            lappend left $inst
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $left
}
if {[llength $unplaced]} {
    error "$::eco_name: [llength $unplaced] new cells have no placed neighbour"
}

# ----------------------------------------------------------------------------
# Clock of the new register
# ----------------------------------------------------------------------------
# The register joins the leaf of its enable group's gate that lies nearest.

set clock_changes {}
foreach register $eco_created_registers {
    set inst [$block findInst $register]
    lassign [dict get $eco_clock_sources $register] gate_name root
    set gate [$block findInst $gate_name]
    set gate_net [[$gate findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 0
    foreach leaf [tree_leaves $gate_net] {
        lassign [net_driver_location $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$inst findITerm CLK] connect $best
    lappend clock_changes [list $register [$best getName]]
    puts "$::eco_name: $register clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new flop goes in ahead of the nearest flop of its clock that is not
# first in its chain, and takes that flop's shift enable.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
            dict set chains $chain clock $clock
            dict set chains $chain flops {}
        } elseif {[regexp {^\s+(\d+) (\S+)$} $line -> index flop]} {
            dict with chains $chain {
                lappend flops $flop
            }
        }
    }
    close $handle
    return $chains
}

set chains [read_chains $::env(ECO_BASE_CHAINS)]
set scan_changes {}
foreach register $eco_created_registers {
    set inst [$block findInst $register]
    lassign [$inst getLocation] x y
    set best {}
    set best_distance 0
    dict for {chain fields} $chains {
        if {[dict get $fields clock] ne [lindex [dict get $eco_clock_sources $register] 1]} continue
        set flops [dict get $fields flops]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set flop [$block findInst [lindex $flops $index]]
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $index $flop]
                set best_distance $distance
            }
        }
    }
    lassign $best chain index next
    set shift_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $shift_in
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    dict with chains $chain {
        set flops [linsert $flops $index $register]
    }
    lappend scan_changes [list $register $chain $index [$next getName]]
    puts "$::eco_name: $register in chain $chain at $index, ahead of [$next getName]"
}

set chain_report [open [file join $reports scan_chains.txt] w]
puts $chain_report "# chain, clock and length, then each flop in shift order from scan_in"
puts $chain_report "# ordered along the clock tree at the clock tree stage; ECO flops added in place"
dict for {chain fields} $chains {
    set flops [dict get $fields flops]
    puts $chain_report "chain $chain [dict get $fields clock] [llength $flops]"
    set index 0
    foreach flop $flops {
        puts $chain_report "  $index $flop"
        incr index
    }
}
close $chain_report

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------
# New nets get placement estimates; every other net keeps sign-off's
# parasitics, which the hold aim is set on, so it needs no correlation guard.
# Nothing that stands in the database is resized, removed or moved by
# repair or legalization.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
estimate_parasitics -placement
read_spef -corner ss $::env(ECO_BASE_SPEF_SS)
read_spef -corner ff $::env(ECO_BASE_SPEF_FF)
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
keep_port_buffers

# ----------------------------------------------------------------------------
# Placement of new cells, every other cell locked
# ----------------------------------------------------------------------------
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lrange [dict get $start $name] 1 2] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "$::eco_name: cells of the start database moved: [join [lrange $moved 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Routing of the nets whose pins changed
# ----------------------------------------------------------------------------
set end_pins [net_pins]
set touched {}
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$::eco_name: [llength $touched] nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion_${::eco_name}.rpt
detailed_route \
    -output_drc         $reports/${::eco_name}_drc.rpt \
    -droute_end_iter    $route_end_iteration \
    -droute_time_limit  $route_time_limit \
    -verbose 1

if {[check_antennas] > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc         $reports/${::eco_name}_drc.rpt \
        -droute_end_iter    $route_end_iteration \
        -droute_time_limit  $route_time_limit \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added "$name [[$inst getMaster] getName]"
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set record [open $reports/${::eco_name}_patch.txt w]
puts $record "registers         [llength $eco_registers]"
puts $record "cone_cells        [llength $eco_cone_cells]"
puts $record "cells_added       [llength $added]"
puts $record "cells_removed     [llength $removed]"
puts $record "cells_resized     [llength $resized]"
puts $record "nets_rerouted     [llength $touched]"
foreach change $clock_changes {
    puts $record "clock             $change"
}
foreach change $scan_changes {
    puts $record "scan              $change"
}
foreach line $added {
    puts $record "added             $line"
}
foreach line $removed {
    puts $record "removed           $line"
}
close $record

set violations 0
if {[file exists $reports/${::eco_name}_drc.rpt]} {
    set report [open $reports/${::eco_name}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set routed [design_is_routed]
if {$violations > 0 || !$routed} {
    write_db [file join $build_dir 7_1_patch_failed.odb]
    error "ECO route left $violations violations (routed: $routed)"
}

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
write_db [stage_db 7_1_patch]
