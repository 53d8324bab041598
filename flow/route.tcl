# ============================================================================
# route.tcl    Global route, repair, detailed route and checks
# ============================================================================

source flow/setup.tcl
source flow/corners.tcl
source flow/settings/route.tcl

# The tree stands, so the port budgets follow its mean arrival. The
# constraints are read once the wires are estimated, as sign-off reads them
# once the wires are extracted.
set ::clock_tree_built 1
read_db [stage_db 4_1_cts]
define_slow_fast_scenes
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)

set reports [file join $build_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# M1 carries the cell pins and rails only; the platform lets the router land
# on it, not run along it. Signals stay on M2 to M7, and the keep-out's
# obstructions on M1 to M5 stand from the floorplan.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops the stage on overflow, so the
# detailed route starts only from a global route that has none.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
write_stage_summary $reports/grt_before_repair.txt

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Ends that meet the hold aim get no buffer: the aim already holds the
# margin for coupling and variation.
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
global_route -start_incremental
keep_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -scenes {ss ff} -group_path_count 10 -digits 1 > $reports/grt_hold.txt
write_stage_summary $reports/grt_summary.txt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology file states no antenna rules, so this finds nothing
# unless a rule is added later.
if {[check_antennas] > 0} {
    repair_antennas -jumper_only
}

write_db [stage_db 5_1_global_route]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)
detailed_route \
    -output_drc         $reports/route_drc.rpt \
    -droute_end_iter    $route_end_iteration \
    -droute_time_limit  $route_time_limit \
    -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set routed   [design_is_routed]

set summary [open $reports/route_check.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_nets      $antennas"
puts $summary "routed            $routed"
close $summary

if {$violations > 0 || !$routed} {
    write_db [file join $build_dir 5_2_route_failed.odb]
    error "detailed route left $violations violations (routed: $routed)"
}

write_db [stage_db 5_2_route]
