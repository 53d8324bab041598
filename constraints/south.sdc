# ============================================================================
# south.sdc    Crossbar port budgets on clk_core
# ============================================================================

set south_inputs  [get_ports -filter "direction == input"  xbar_*]
set south_outputs [get_ports -filter "direction == output" xbar_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $south_inputs
set_load 4.0 $south_outputs

set_input_delay  {*}[at_mean_arrival clk_core] -max 330.0 $south_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0   $south_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 330.0 $south_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0   $south_outputs
