# ============================================================================
# west.sdc    Notice port budgets on clk_notice
# ============================================================================

set west_inputs  [get_ports -filter "direction == input"  notice_*]
set west_outputs [get_ports -filter "direction == output" notice_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $west_inputs
set_load 4.0 $west_outputs

set_input_delay  {*}[at_mean_arrival clk_notice] -max 450.0 $west_inputs
set_input_delay  {*}[at_mean_arrival clk_notice] -min 0.0   $west_inputs
set_output_delay {*}[at_mean_arrival clk_notice] -max 450.0 $west_outputs
set_output_delay {*}[at_mean_arrival clk_notice] -min 0.0   $west_outputs
