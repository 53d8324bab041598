# ============================================================================
# check_abstract.tcl    Block abstract read back over the monitor keep-out
# ============================================================================

source flow/settings/floorplan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $::env(TOP)]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    error "no macro $::env(TOP) in $::env(ABSTRACT_LEF)"
}

# ----------------------------------------------------------------------------
# Outline and keep-out
# ----------------------------------------------------------------------------
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
    error "abstract is $width x $height um, the outline $die_width x $die_height um"
}
set keepout [list [expr {$width * (1.0 - $keepout_width_share)}] \
                  [expr {$height * (1.0 - $keepout_height_share)}] $width $height]

proc overlap {box keepout} {
    lassign $keepout x1 y1 x2 y2
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set w [expr {min([$box xMax] / double($dbu), $x2) - max([$box xMin] / double($dbu), $x1)}]
    set h [expr {min([$box yMax] / double($dbu), $y2) - max([$box yMin] / double($dbu), $y1)}]
    return [expr {$w > 0 && $h > 0 ? $w * $h : 0.0}]
}

# ----------------------------------------------------------------------------
# Obstructions and pins over the keep-out, by layer
# ----------------------------------------------------------------------------
set layers      {}
set obstruction {}
set pins        {}
proc area_of {areas layer} {
    return [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}]
}

foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr layers $layer 0
    dict set obstruction $layer [expr {[area_of $obstruction $layer] + [overlap $box $keepout]}]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            dict incr layers $layer 0
            dict set pins $layer [expr {[area_of $pins $layer] + [overlap $box $keepout]}]
        }
    }
}

puts [format "keep-out %.3f %.3f %.3f %.3f um (%.1f um2)" {*}$keepout \
          [expr {([lindex $keepout 2] - [lindex $keepout 0]) * ([lindex $keepout 3] - [lindex $keepout 1])}]]
puts [format "%-8s %16s %12s  %s" layer obstruction_um2 pins_um2 over_keepout]
set faults {}
foreach layer [lsort [dict keys $layers]] {
    set blocked [area_of $obstruction $layer]
    set pinned  [area_of $pins $layer]
    set reserved [expr {$layer in $keepout_layers}]
    set verdict [expr {$reserved ? ($blocked + $pinned > 0 ? "FAIL" : "open") : ($blocked > 0 ? "block's" : "open")}]
    puts [format "%-8s %16.3f %12.3f  %s" $layer $blocked $pinned $verdict]
    if {$verdict eq "FAIL"} {
        lappend faults $layer
    }
}
foreach layer $keepout_layers {
    if {![dict exists $layers $layer]} {
        puts [format "%-8s %16.3f %12.3f  %s" $layer 0.0 0.0 "open"]
    }
}

if {[llength $faults]} {
    error "the abstract covers the keep-out on [join $faults {, }]"
}
puts "abstract: keep-out open on [join $keepout_layers {, }]"
