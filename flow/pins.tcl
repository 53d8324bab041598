# ============================================================================
# pins.tcl    Ports fixed from the pin table
# ============================================================================

source flow/setup.tcl
source flow/settings/pins.tcl

load_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
set columns {pin direction use edge layer x_low y_low x_high y_high}
set header  {}
set rows    [dict create]
set table   [open $pin_table]
set number  0
foreach line [split [read $table] "\n"] {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {$header eq ""} {
        set header $fields
        if {$header ne $columns} {
            error "$pin_table:$number: header is '$header', not '$columns'"
        }
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        error "$pin_table:$number: [llength $fields] fields, not [llength $columns]"
    }
    set name [lindex $fields 0]
    if {[dict exists $rows $name]} {
        error "$pin_table:$number: pin $name is given twice"
    }
    dict set rows $name $fields
}
close $table
if {$header eq ""} {
    error "$pin_table has no header line"
}

# ----------------------------------------------------------------------------
# Ports against rows
# ----------------------------------------------------------------------------
# Supply ports come from the power grid. Every other port needs exactly one
# row, and every row a port of the same direction.
set problems {}
set ports    [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    dict set ports $name 1
    if {![dict exists $rows $name]} {
        lappend problems "port $name has no row"
        continue
    }
    set direction [string toupper [lindex [dict get $rows $name] 1]]
    if {$direction ne [$bterm getIoType]} {
        lappend problems "port $name is [$bterm getIoType], its row $direction"
    }
}
foreach name [dict keys $rows] {
    if {![dict exists $ports $name]} {
        lappend problems "row $name has no port"
    }
}
if {[llength $problems]} {
    error "pin table against the netlist, [llength $problems] problems:\n[join $problems \n]"
}

# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------
dict for {name row} $rows {
    lassign $row name direction use edge layer x_low y_low x_high y_high
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]] \
        -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}

# place_pin centres a shape on a whole database unit with a whole half-length,
# so a pin of odd length (0.069 um on M6 and M7) comes out one unit longer and
# reaches past the die edge. A shape within one unit of its row is cut back to
# the row; any other difference stops the stage.
set tech    [ord::get_db_tech]
set trimmed 0
dict for {name row} $rows {
    lassign $row name direction use edge layer x_low y_low x_high y_high
    set wanted {}
    foreach value [list $x_low $y_low $x_high $y_high] {
        lappend wanted [expr {round($value * $dbu)}]
    }
    set bpins [[$block findBTerm $name] getBPins]
    set boxes {}
    foreach bpin $bpins {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $bpins] != 1 || [llength $boxes] != 1} {
        lappend problems "$name: [llength $bpins] pins, [llength $boxes] shapes"
        continue
    }
    set box    [lindex $boxes 0]
    set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getName] ne $layer} {
        lappend problems "$name: placed on [[$box getTechLayer] getName], table $layer"
        continue
    }
    if {$placed eq $wanted} continue
    set offset 0
    foreach got $placed want $wanted {
        set offset [expr {max($offset, abs($got - $want))}]
    }
    if {$offset > 1} {
        lappend problems "$name: placed at {$placed}, table {$wanted}"
        continue
    }
    set bpin [lindex $bpins 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$wanted
    incr trimmed
}
if {[llength $problems]} {
    error "[llength $problems] pins differ from the table:\n[join [lrange $problems 0 19] \n]"
}
puts "pins: [dict size $rows] pins fixed from $pin_table, $trimmed cut back to their rows"

write_db [stage_db 2_3_pins]
