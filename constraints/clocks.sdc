# ============================================================================
# clocks.sdc    Core and notice clocks, periods set by the mode
# ============================================================================

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_notice -period $notice_period [get_ports clk_notice]

set_clock_uncertainty -setup 28.0 [get_clocks {clk_core clk_notice}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk_core clk_notice}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_notice}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
