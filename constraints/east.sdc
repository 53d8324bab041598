# ============================================================================
# east.sdc    Resets and scan ports on the east edge
# ============================================================================

set reset_inputs   [get_ports {rst_core_n rst_notice_n}]
set scan_inputs    [get_ports {scan_en scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $reset_inputs $scan_inputs]
set_load 4.0 $scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}[at_mean_arrival clk_core]   0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_notice] 0.0 [get_ports rst_notice_n]

# Each reset pin is asynchronous and feeds only its own domain's reset
# synchroniser, so it is bounded to one core period and not checked for hold.
set_max_delay 937.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The tester drives scan data with the same budget in both modes. Chains 0
# to 15 are clocked by clk_core and chain 16 by clk_notice.
set scan_budget 300.0

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set notice_scan_in  [get_ports {scan_in[16]}]
set notice_scan_out [get_ports {scan_out[16]}]

set_input_delay  {*}[at_mean_arrival clk_core]   -max $scan_budget $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_core]   -min 0.0          $core_scan_in
set_input_delay  {*}[at_mean_arrival clk_notice] -max $scan_budget $notice_scan_in
set_input_delay  {*}[at_mean_arrival clk_notice] -min 0.0          $notice_scan_in
set_output_delay {*}[at_mean_arrival clk_core]   -max $scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core]   -min 0.0          $core_scan_out
set_output_delay {*}[at_mean_arrival clk_notice] -max $scan_budget $notice_scan_out
set_output_delay {*}[at_mean_arrival clk_notice] -min 0.0          $notice_scan_out

set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports scan_en]

# The scan enable reaches the registers and clock gates of both clocks and
# changes only between shift and capture, never in functional operation, so
# it is bounded like the reset pins: one core period from the pin, whichever
# clock captures, and no hold check.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
