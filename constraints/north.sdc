# ============================================================================
# north.sdc    Fabric port budgets on clk_core
# ============================================================================

set north_inputs  [get_ports -filter "direction == input"  fab_*]
set north_outputs [get_ports -filter "direction == output" fab_*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_load 4.0 $north_outputs

set_input_delay  {*}[at_mean_arrival clk_core] -max 470.0 $north_inputs
set_input_delay  {*}[at_mean_arrival clk_core] -min 0.0   $north_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 470.0 $north_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0   $north_outputs
