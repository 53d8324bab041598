# ============================================================================
# cts.tcl    Clock tree cells, skew and slew bounds, hold margin
# ============================================================================

# Tree cells, all on the restricted list (LVT)
set clock_buffers       {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer   BUFx24_ASAP7_75t_L

# Skew bound over gated and free sinks together (ps)
set clock_max_skew      25.0

# Slew aim at the register clock pins, at the slow corner (ps). Sign-off
# holds the typical corner to 60 ps; an aim of 60 left a far sink of a
# routed leaf at 60.6, so the aim keeps a quarter in hand for leaf wires.
set clock_max_slew      45.0

# Trunk rule: double spacing. The kit's width tables allow no double width
# (M4 goes from 0.024 to 0.120 um), and the router writes a wider rule as a
# taper without its spacing, so the width stays at the minimum.
set trunk_rule          clock_trunk
set trunk_spacing       {*2}

# Buffer for an input port that has lost its own
set port_buffer_cell    BUFx6f_ASAP7_75t_L

# A clock with no more registers than this gets no tree of its own
set small_clock_sinks   10

# Distance of a macro's clock buffer from the macro edge (um)
set macro_buffer_offset 3.0

# Setup that a macro's inputs keep when its clock moves up the tree (ps),
# the closing repair's setup aim
set macro_setup_floor   15.0

# Repair margins (ps)
set setup_margin        10.0
set hold_margin         10.0
