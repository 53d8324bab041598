# ============================================================================
# spares.tcl    Spare cell groups placed after global placement
# ============================================================================

source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/spares.tcl

load_stage 3_1_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {microns} {
    expr {round($microns * $::dbu)}
}

proc to_um {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Group content
# ----------------------------------------------------------------------------
proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc signal_pins {master io_type} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq $io_type && [$mterm getSigType] ni {POWER GROUND}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

set contents {}
foreach {kind master_name count} $spare_group_cells {
    set master [find_master $master_name]
    if {[dict exists $spare_high_pins $kind]} {
        foreach pin [dict get $spare_high_pins $kind] {
            if {$pin ni [signal_pins $master INPUT]} {
                error "spare $kind: $master_name has no input $pin"
            }
        }
    }
    lappend contents [list $kind $master $count]
}
set tie_high [find_master $spare_tie_high]
set tie_low  [find_master $spare_tie_low]

# Largest cells first, ties last
set contents [lsort -decreasing -command {apply {{a b} {
    expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $contents]
set cells {}
foreach entry $contents {
    lassign $entry kind master count
    for {set index 1} {$index <= $count} {incr index} {
        lappend cells [list ${kind}_$index $master $kind]
    }
}
lappend cells [list tiehi $tie_high tie] [list tielo $tie_low tie]

# ----------------------------------------------------------------------------
# Areas kept clear
# ----------------------------------------------------------------------------
# Each macro's row halo and the keep-out, both grown by the clearance
set clearance [to_dbu $spare_macro_clearance]
set halo      [to_dbu $macro_row_halo]
set zones {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box  [$inst getBBox]
    set grow [expr {$halo + $clearance}]
    lappend zones [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set keepout_x [to_dbu [expr {$die_width * (1.0 - $keepout_width_share)}]]
set keepout_y [to_dbu [expr {$die_height * (1.0 - $keepout_height_share)}]]
lappend zones [list [expr {$keepout_x - $clearance}] [expr {$keepout_y - $clearance}] \
                    [to_dbu $die_width] [to_dbu $die_height]]

proc in_zone {x y} {
    foreach zone $::zones {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Control registers and one-cycle drivers
# ----------------------------------------------------------------------------
# Patterns match a register's name without its bit index and synthesis suffix
proc register_base {inst} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    regsub {(\[[0-9]+\])+$} $name "" name
    return $name
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Global placement may leave a register over a macro or in its halo, where
# legalization will move it out: its place is taken at the nearest edge of
# that zone.
proc centre_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach zone $::zones {
        lassign $zone x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0 + 1}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0 + 1}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        break
    }
    list $x $y
}

set control_registers {}
set one_cycle_drivers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set name [register_base $inst]
    if {[matches_any $name $spare_one_cycle_registers]} {
        lappend one_cycle_drivers [centre_of $inst]
    }
    if {[matches_any $name $spare_control_registers] && ![matches_any $name $spare_control_excluded]} {
        lappend control_registers [centre_of $inst]
    }
}
if {![llength $control_registers] || ![llength $one_cycle_drivers]} {
    error "[llength $control_registers] control registers, [llength $one_cycle_drivers] one-cycle drivers"
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Data sites form a checkerboard of the data pitch, starting half a pitch
# inside the core's south-west corner: no point of the core lies farther
# than one data pitch from a site along x plus y. Sites in a macro's halo or
# the keep-out, grown by the clearance, are dropped.
set data_pitch [to_dbu $spare_pitch_data]
set origin_x   [expr {[$core xMin] + $data_pitch / 2}]
set origin_y   [expr {[$core yMin] + $data_pitch / 2}]

proc usable {x y} {
    expr {$x >= [$::core xMin] && $x < [$::core xMax] && $y >= [$::core yMin] && $y < [$::core yMax]
          && ![in_zone $x $y]}
}

set kept {}
set cleared 0
for {set j 0} {$origin_y + $j * $data_pitch < [$core yMax]} {incr j} {
    for {set i [expr {$j % 2}]} {$origin_x + $i * $data_pitch < [$core xMax]} {incr i 2} {
        set x [expr {$origin_x + $i * $data_pitch}]
        set y [expr {$origin_y + $j * $data_pitch}]
        if {[usable $x $y]} {
            lappend kept [list $x $y data]
        } else {
            incr cleared
        }
    }
}

# Registers are covered greedily from the points of a fine lattice: each
# step takes the point that brings the most uncovered registers within the
# placement reach, until none is left. Control registers come first at the
# control pitch, then the one-cycle drivers at theirs, and every site
# already taken covers registers of either kind.
proc nearest_site {x y} {
    set nearest 1e30
    foreach site $::kept {
        set nearest [expr {min($nearest, abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]))}]
    }
    return $nearest
}

proc cover {registers reach step region} {
    set open {}
    foreach position $registers {
        if {[nearest_site {*}$position] > $reach} {
            lappend open $position
        }
    }
    set added 0
    while {[llength $open]} {
        set candidates {}
        foreach position $open {
            lassign $position x y
            for {set px [expr {(($x - $reach) / $step) * $step}]} {$px <= $x + $reach} {incr px $step} {
                for {set py [expr {(($y - $reach) / $step) * $step}]} {$py <= $y + $reach} {incr py $step} {
                    if {abs($x - $px) + abs($y - $py) <= $reach} {
                        dict incr candidates [list $px $py]
                    }
                }
            }
        }
        set best {}
        set best_count 0
        dict for {point count} $candidates {
            if {$count > $best_count && [usable {*}$point]} {
                set best $point
                set best_count $count
            }
        }
        if {![llength $best]} {
            error "$region: [llength $open] registers have no usable site within [to_um $reach] um: [lmap p $open {lmap v $p {to_um $v}}]"
        }
        lappend ::kept [list {*}$best $region]
        incr added
        lassign $best bx by
        set still {}
        foreach position $open {
            if {abs([lindex $position 0] - $bx) + abs([lindex $position 1] - $by) > $reach} {
                lappend still $position
            }
        }
        set open $still
    }
    return $added
}

set step [to_dbu $spare_lattice_step]
set control_added   [cover $control_registers [to_dbu $spare_control_placement] $step control]
set one_cycle_added [cover $one_cycle_drivers [to_dbu $spare_one_cycle_placement] $step one-cycle]

set kept  [lsort -integer -index 0 $kept]
set sites [lsort -integer -index 1 $kept]
puts "spare sites: [llength $sites] ($control_added control, $one_cycle_added one-cycle), $cleared data sites near a macro or the keep-out"

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------
# Row segments and blocked spans are kept by row origin y. Ordinary cells
# may still overlap a group here, because detailed placement follows.
set row_height 0
set row_segments {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    set row_height [$site getHeight]
    lassign [$row getOrigin] x0 y0
    dict lappend row_segments $y0 [list [$box xMin] [$box xMax] $x0 [$site getWidth] [$row getOrient]]
}

set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}

# Spans of one row inside [low, high] that no fixed cell or zone takes
proc free_spans {y low high} {
    set taken {}
    if {[dict exists $::blocked $y]} {
        set taken [dict get $::blocked $y]
    }
    foreach zone $::zones {
        lassign $zone x0 y0 x1 y1
        if {$y < $y1 && $y + $::row_height > $y0} {
            lappend taken [list $x0 $x1]
        }
    }
    set taken [lsort -integer -index 0 $taken]
    set spans {}
    foreach segment [dict get $::row_segments $y] {
        lassign $segment x0 x1 origin step orient
        set start [expr {max($x0, $low)}]
        set end   [expr {min($x1, $high)}]
        foreach span $taken {
            lassign $span t0 t1
            if {$t1 <= $start || $t0 >= $end} continue
            if {$t0 > $start} {
                lappend spans [list $start $t0 $origin $step $orient]
            }
            set start [expr {max($start, $t1)}]
        }
        if {$end > $start} {
            lappend spans [list $start $end $origin $step $orient]
        }
    }
    return $spans
}

# Site-aligned spot for a cell of this width, nearest the centre, within the
# group's span: {distance x y orient}, or empty
proc nearest_spot {centre_x centre_y width} {
    set span [to_dbu $::spare_group_span]
    set best {}
    foreach y [dict keys $::row_segments] {
        if {$y < $centre_y - $span || $y + $::row_height > $centre_y + $span} continue
        set dy [expr {abs($y + $::row_height / 2 - $centre_y)}]
        foreach free [free_spans $y [expr {$centre_x - $span}] [expr {$centre_x + $span}]] {
            lassign $free start end origin step orient
            set low  [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
            set high [expr {$origin + int(floor(double($end - $width - $origin) / $step)) * $step}]
            if {$high < $low} continue
            set x [expr {$origin + round(double($centre_x - $width / 2 - $origin) / $step) * $step}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $width / 2 - $centre_x) + $dy}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $y $orient]
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every spare cell, tie cell and tie net is dont_touch, because repair would
# otherwise give each tied pin a tie cell of its own. The cells are LOCKED,
# which detailed placement leaves in place.
proc add_inst {master name spot} {
    lassign $spot distance x y orient
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    dict lappend ::blocked $y [list $x [expr {$x + [$master getWidth]}]]
    return $inst
}

set reports [file join $build_dir reports]
file mkdir $reports
set report [open [file join $reports spare_groups.txt] w]
puts $report [format "%-8s %9s %9s  %-8s %5s" group x_um y_um region cells]

set group 0
set centres {}
set incomplete 0
set spare_count 0
set spare_area 0
set region_count [dict create control 0 data 0 one-cycle 0]
foreach site $sites {
    lassign $site centre_x centre_y region

    # Every cell finds a spot before any is made, so a group is whole or absent.
    set spots {}
    set saved $blocked
    foreach cell $cells {
        lassign $cell suffix master kind
        set spot [nearest_spot $centre_x $centre_y [$master getWidth]]
        if {![llength $spot]} break
        lappend spots $spot
        lassign $spot distance x y
        dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
    }
    set blocked $saved
    if {[llength $spots] != [llength $cells]} {
        incr incomplete
        continue
    }

    set name [format "%sg%03d" $spare_prefix $group]
    set high_net [odb::dbNet_create $block ${name}_hi]
    set low_net  [odb::dbNet_create $block ${name}_lo]
    $high_net setSigType SIGNAL
    $low_net  setSigType SIGNAL

    foreach cell $cells spot $spots {
        lassign $cell suffix master kind
        set inst [add_inst $master ${name}_$suffix $spot]
        incr spare_count
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
        if {$kind eq "tie"} {
            set net [expr {$master eq $tie_high ? $high_net : $low_net}]
            [$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] connect $net
            $inst setDoNotTouch 1
            continue
        }
        set high_pins {}
        if {[dict exists $spare_high_pins $kind]} {
            set high_pins [dict get $spare_high_pins $kind]
        }
        foreach pin [signal_pins $master INPUT] {
            [$inst findITerm $pin] connect [expr {$pin in $high_pins ? $high_net : $low_net}]
        }
        $inst setDoNotTouch 1
    }

    # Protected once connected: odb refuses a new pin on a dont_touch net.
    $high_net setDoNotTouch 1
    $low_net  setDoNotTouch 1

    lappend centres [list $centre_x $centre_y]
    dict incr region_count $region
    puts $report [format "%-8s %9.3f %9.3f  %-8s %5d" [string range $name [string length $spare_prefix] end] \
                      [to_um $centre_x] [to_um $centre_y] $region [llength $cells]]
    incr group
}

global_connect

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Largest distance (Manhattan) from a control register to a group centre
set worst 0
foreach position $control_registers {
    lassign $position x y
    set nearest 1e30
    foreach site $centres {
        set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        set nearest [expr {min($nearest, $distance)}]
    }
    set worst [expr {max($worst, $nearest)}]
}

set summary [format "%d groups (%d control, %d data, %d one-cycle), %d cells of %.1f um2; %d sites left incomplete" \
                 $group [dict get $region_count control] [dict get $region_count data] \
                 [dict get $region_count one-cycle] $spare_count \
                 [expr {$spare_area / double($dbu * $dbu)}] $incomplete]
puts $report "# $summary"
puts $report [format "# largest distance from a control register to a group centre %.1f um" [to_um $worst]]
close $report
puts "spare groups: $summary"

if {$group == 0} {
    error "no spare group placed"
}

write_db [stage_db 3_1_spares]
