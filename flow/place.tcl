# ============================================================================
# place.tcl    Port buffers, repair and detailed placement
# ============================================================================

source flow/setup.tcl
source flow/settings/place.tcl

load_stage 3_2_scan_stitch

set reports [file join $build_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer; the scan enable gets its tree here.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Supplies reach every placed cell
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "power grid: $net does not reach every cell"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 1000 -format end -digits 1 > $reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_wns -digits 1                > $reports/place_summary.txt
report_tns -digits 1               >> $reports/place_summary.txt
report_worst_slack -max -digits 1  >> $reports/place_summary.txt
report_worst_slack -min -digits 1  >> $reports/place_summary.txt
report_design_area                 >> $reports/place_summary.txt

write_db [stage_db 3_3_place]
write_def [file join $build_dir 3_3_place.def]
write_verilog [file join $build_dir 3_3_place.v]
