# ============================================================================
# finish.tcl    Fill, supplies and the final database, DEF and netlist
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/finish.tcl

set ::clock_tree_built 1
read_db [stage_db 5_3_eco]
define_slow_fast_scenes

set reports [file join $build_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Both are written ahead of extraction, which drops the router's patches.
write_db  [stage_db 6_final]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells $physical_cells [file join $build_dir 6_final.v]

# ----------------------------------------------------------------------------
# Final timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$::extraction_options
read_sdc $::env(FLOW_SDC)

report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -scenes {ss ff} -group_path_count 10 -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
foreach scene {ss ff} {
    report_clock_skew    -scenes $scene -digits 1 >  $reports/final_clock_$scene.txt
    report_clock_latency -scenes $scene -digits 1 >> $reports/final_clock_$scene.txt
}
write_stage_summary $reports/final_summary.txt
