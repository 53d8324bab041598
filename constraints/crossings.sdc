# ============================================================================
# crossings.sdc    Bounds on paths between the core and notice clocks
# ============================================================================

# The clocks are asynchronous, and every path between them ends in a
# two-flop synchroniser or carries data held stable behind a synchronised
# toggle. Each such path is bounded to one core period from the launching
# register's clock pin, and hold is not checked across.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_notice]
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks clk_notice] -to [get_clocks clk_core]

# Hold between asynchronous clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_notice]
set_false_path -hold -from [get_clocks clk_notice] -to [get_clocks clk_core]
