# ============================================================================
# grid.tcl    Well taps and the power grid
# ============================================================================

source flow/setup.tcl
source flow/settings/floorplan.tcl
source flow/settings/grid.tcl

load_stage 2_3_pins

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width \
    -spacing [expr {$m7_pitch / 2.0 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$mesh_center - $m7_width / 2.0}]
for {set line 0} {$line < $mesh_lines} {incr line} {
    set line_center [expr {$mesh_center + ($line - ($mesh_lines - 1) / 2.0) * $mesh_line_pitch}]
    set line_offset [expr {$line_center - $mesh_width / 2.0}]
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
        -pitch $mesh_pitch -offset $line_offset
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
        -pitch $mesh_pitch -offset $line_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width. Over the data
# macros the core's M5 straps take vias down to them.
define_pdn_grid -name data_macros -macro -cells $data_macro_master \
    -halo $macro_row_halo -voltage_domains CORE
add_pdn_connect -grid data_macros -layers {M4 M5}

# The narrow tag and Bloom macros lie under only two core M5 straps of each
# rail, and their supply current, taken at one point of a pin, dropped 9 mV
# on the way to M6. They get their own dense M5 and M6 straps.
define_pdn_grid -name narrow_macros -macro -cells [list $tag_macro_master $bloom_macro_master] \
    -halo $macro_row_halo -voltage_domains CORE
add_pdn_stripe -grid narrow_macros -layer M5 -width $m5_width \
    -spacing [expr {$narrow_macro_pitch / 2.0 - $m5_width}] -pitch $narrow_macro_pitch -offset 0.3
add_pdn_stripe -grid narrow_macros -layer M6 -width $m6_width \
    -spacing [expr {$narrow_macro_pitch - $m6_width}] -pitch [expr {2.0 * $narrow_macro_pitch}] -offset 0.5
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

write_db [stage_db 2_4_grid]
