# ============================================================================
# floorplan.tcl    Die, core, rows and the monitor keep-out
# ============================================================================

source flow/setup.tcl
source flow/settings/floorplan.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
set core_top   [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
setup_wires

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set keepout_x [expr {round($die_width * (1.0 - $keepout_width_share) * $dbu)}]
set keepout_y [expr {round($die_height * (1.0 - $keepout_height_share) * $dbu)}]
set die_x     [expr {round($die_width * $dbu)}]
set die_y     [expr {round($die_height * $dbu)}]

odb::dbBlockage_create $block $keepout_x $keepout_y $die_x $die_y

set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        $keepout_x $keepout_y $die_x $die_y
}

# Rows that reach into the keep-out are cut back to its west edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
    set site       [$row getSite]
    set site_width [$site getWidth]
    set origin     [$row getOrigin]
    set x0         [lindex $origin 0]
    set sites      [expr {($keepout_x - $x0) / $site_width}]
    set name       [$row getName]
    set orient     [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 [lindex $origin 1] $orient \
        HORIZONTAL $sites $site_width
}

write_db [stage_db 2_1_floorplan]
