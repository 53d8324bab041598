# ============================================================================
# macros.tcl    Data, tag and Bloom macros by bit slice and way
# ============================================================================

source flow/setup.tcl
source flow/settings/floorplan.tcl

load_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Queries and placement helpers
# ----------------------------------------------------------------------------
# Names are matched without the escapes that bus brackets carry in odb.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master_name $pattern: [llength $found] instances match"
    }
    return [lindex $found 0]
}

# Pins of the macros are on M4. The macro is moved up until its signal pins
# lie on M4 tracks, so that a mirrored copy keeps its pins reachable. The
# macros' obstructions count as wide M4, so a stacked macro starts at least
# two M4 pitches above the one below: a gap under the wide-metal spacing
# (0.072 um) could never be routed clean.
set m4_grid    [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pattern [$m4_grid getGridPatternY 0]
set m4_origin  [lindex $m4_pattern 0]
set m4_step    [lindex $m4_pattern 2]
set stack_gap  [expr {2 * $m4_step}]

proc place_on_tracks {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - $::m4_origin) % $::m4_step}]
    if {$offset != 0} {
        set y [expr {$y + $::m4_step - $offset}]
        $inst setLocation $x $y
    }
    $inst setPlacementStatus FIRM
    return [expr {$y + [[$inst getMaster] getHeight] + $::stack_gap}]
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# West to east: data column A-west, channel A, data column A-east, the spine
# with a tag column on each side, data column B-west, channel B, data column
# B-east. Tag columns abut the data columns, and column B-east ends at the
# keep-out, so no row narrower than a tap pitch is left beside a macro.
set data_master  [[ord::get_db] findMaster $data_macro_master]
set tag_master   [[ord::get_db] findMaster $tag_macro_master]
set bloom_master [[ord::get_db] findMaster $bloom_macro_master]
set data_width   [$data_master getWidth]
set data_height  [$data_master getHeight]
set tag_width    [$tag_master getWidth]
set tag_height   [$tag_master getHeight]

set keepout_x  [expr {round($die_width * (1.0 - $keepout_width_share) * $dbu)}]
set gap        [expr {round($spine_gap * $dbu)}]
set span       [expr {$keepout_x - [$core xMin]}]
set channel    [expr {($span - 4 * $data_width - 2 * $tag_width - $gap) / 2}]

set column(a_west)   [$core xMin]
set column(a_east)   [expr {$column(a_west) + $data_width + $channel}]
set column(tag_west) [expr {$column(a_east) + $data_width}]
set column(tag_east) [expr {$column(tag_west) + $tag_width + $gap}]
set column(b_west)   [expr {$column(tag_east) + $tag_width}]
set column(b_east)   [expr {$keepout_x - $data_width}]

# Stacks are centred on the core. The upper macro of a stack is flipped
# upside down so that the control pins of both meet in the middle, level
# with the tag spine.
set stack_bottom [expr {([$core yMin] + [$core yMax]) / 2 - $data_height}]
set tag_bottom   [expr {([$core yMin] + [$core yMax]) / 2 - $tag_height}]

# ----------------------------------------------------------------------------
# Data macros: low halves at channel A, high halves at channel B
# ----------------------------------------------------------------------------
# Ways 0 and 2 stand west of their channel (pins facing east), ways 1 and 3
# east of it (pins facing west); ways 0 and 1 form the lower row.
foreach {channel west east} {0 a_west a_east 1 b_west b_east} {
    set top [place_on_tracks [find_macro $data_macro_master [format $data_macro_name 0 $channel]] \
                 MY $column($west) $stack_bottom]
    place_on_tracks [find_macro $data_macro_master [format $data_macro_name 2 $channel]] \
        R180 $column($west) $top
    set top [place_on_tracks [find_macro $data_macro_master [format $data_macro_name 1 $channel]] \
                 R0 $column($east) $stack_bottom]
    place_on_tracks [find_macro $data_macro_master [format $data_macro_name 3 $channel]] \
        MX $column($east) $top
}

# ----------------------------------------------------------------------------
# Tag and Bloom macros in the spine
# ----------------------------------------------------------------------------
# Tag columns mirror the data ways; each Bloom macro sits under a tag column
# with its pins facing the spine, where the probe and notice logic lie.
set bloom_height [$bloom_master getHeight]
set bloom_bottom [expr {$tag_bottom - $bloom_height - 2 * $stack_gap}]
foreach {side column_name orient_low orient_high ways filter} \
        {west tag_west MY R180 {0 2} 0 east tag_east R0 MX {1 3} 1} {
    set top [place_on_tracks [find_macro $tag_macro_master [format $tag_macro_name [lindex $ways 0]]] \
                 $orient_low $column($column_name) $tag_bottom]
    place_on_tracks [find_macro $tag_macro_master [format $tag_macro_name [lindex $ways 1]]] \
        $orient_high $column($column_name) $top
    set bloom_orient [expr {$side eq "west" ? "MY" : "R0"}]
    place_on_tracks [find_macro $bloom_macro_master [format $bloom_macro_name $filter]] \
        $bloom_orient $column($column_name) $bloom_bottom
}

# ----------------------------------------------------------------------------
# Rows around the macros
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %-36s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
                  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}

write_db [stage_db 2_2_macros]
