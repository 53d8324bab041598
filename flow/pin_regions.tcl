# ============================================================================
# pin_regions.tcl    Pin regions by edge and by half-line
# ============================================================================

# These regions placed the pins of releases 1.0 and 1.1, and place_pins
# spreads the pins inside them by the netlist's wire length, so every new
# netlist moves them. The flow no longer runs this script: the pins stage
# fixes the pins from flow/pin_table.tsv. It is kept as the origin of that
# plan and runs by hand with make inspect SCRIPT=flow/pin_regions.tcl, which
# writes a database of its own.

source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/pins.tcl

load_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc ports_like {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Channel spans from the placed data macros
# ----------------------------------------------------------------------------
# Channel A is bounded by the columns of low-half macros, channel B by those
# of the high-half macros; the spine lies between.
set low_west 1e12
set low_east 0
set high_west 1e12
set high_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $data_macro_master} continue
    set box [$inst getBBox]
    if {[string match [format $data_channel_name 0] [string map {\\ ""} [$inst getName]]]} {
        set low_west [expr {min($low_west, [$box xMin])}]
        set low_east [expr {max($low_east, [$box xMax])}]
    } else {
        set high_west [expr {min($high_west, [$box xMin])}]
        set high_east [expr {max($high_east, [$box xMax])}]
    }
}
proc span {from to} {
    format "%.3f-%.3f" [expr {$from / double($::dbu)}] [expr {$to / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# South and north: wide buses by half-line, control over the spine
# ----------------------------------------------------------------------------
set half_bits [expr {$line_bits / 2}]
set half_mask [expr {$mask_bits / 2}]
set low_pins  {}
set high_pins {}
foreach bus $half_line_buses {
    lappend low_pins  {*}[bits $bus 0 [expr {$half_bits - 1}]]
    lappend high_pins {*}[bits $bus $half_bits [expr {$line_bits - 1}]]
}
foreach bus $half_mask_buses {
    lappend low_pins  {*}[bits $bus 0 [expr {$half_mask - 1}]]
    lappend high_pins {*}[bits $bus $half_mask [expr {$mask_bits - 1}]]
}

foreach {edge prefix} {bottom xbar_* top fab_*} {
    set edge_low  {}
    set edge_high {}
    set edge_rest {}
    foreach name [ports_like $prefix] {
        if {$name in $low_pins} {
            lappend edge_low $name
        } elseif {$name in $high_pins} {
            lappend edge_high $name
        } else {
            lappend edge_rest $name
        }
    }
    set_io_pin_constraint -pin_names $edge_low  -region $edge:[span $low_west $low_east]
    set_io_pin_constraint -pin_names $edge_high -region $edge:[span $high_west $high_east]
    set_io_pin_constraint -pin_names $edge_rest -region $edge:[span $low_east $high_west]
}

# ----------------------------------------------------------------------------
# West: notice port; east: clocks, resets and scan
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports_like notice_*] \
    -region left:[lindex $notice_pin_span 0]-[lindex $notice_pin_span 1]

set east_pins [concat {clk_core clk_notice rst_core_n rst_notice_n scan_en} \
                   [ports_like scan_in*] [ports_like scan_out*]]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[lindex $east_pin_span 0]-[lindex $east_pin_span 1]

place_pins -hor_layers $pin_horizontal_layers -ver_layers $pin_vertical_layers \
    -corner_avoidance $corner_avoidance

write_db [stage_db 2_3_pin_regions]
