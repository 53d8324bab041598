# ============================================================================
# spares.tcl    Spare cell groups in the base layers
# ============================================================================

# Instance and net prefix of every spare cell, tie cell and tie net
set spare_prefix          spare_

# Content of one group: kind, master, count
set spare_group_cells {
    flop      SDFHx1_ASAP7_75t_R    1
    nand2     NAND2x1_ASAP7_75t_L   3
    nor2      NOR2x1_ASAP7_75t_L    3
    inv       INVx1_ASAP7_75t_L     2
    and2      AND2x2_ASAP7_75t_L    2
    or2       OR2x2_ASAP7_75t_L     1
    ao22      AO22x1_ASAP7_75t_L    2
    oai21     OAI21x1_ASAP7_75t_L   1
    isolation BUFx4_ASAP7_75t_L     2
    hold      BUFx2_ASAP7_75t_R     2
}

# Tie cells of each group: one high, one low
set spare_tie_high        TIEHIx1_ASAP7_75t_R
set spare_tie_low         TIELOx1_ASAP7_75t_R

# Inputs tied high; every other input is tied low. The first input (A, A1)
# is low and the others hold the level at which the gate passes it, so a
# change that moves that one pin gets a buffer or an inverter.
set spare_high_pins       {nand2 B and2 B oai21 B ao22 A2}

# Group sites (um, along x plus y): a checkerboard of the data pitch over the
# standard-cell area, which leaves no point farther than one pitch from a
# group, then groups from a lattice of the given step until every control
# register lies within the control placement reach, and every one-cycle
# driver within its own. Both stay under the reach below, which allows for
# the registers' moves in detailed placement and repair.
set spare_pitch_data          40.0
set spare_control_placement   22.0
set spare_one_cycle_placement 12.0
set spare_lattice_step        2.0

# Registers of the control region: every register of the control units, and
# the south entry registers of the top level without the wide write data and
# mask. Patterns match register names without bit index or synthesis suffix.
set spare_control_registers {
    u_epoch_ctrl.*  u_tag_pipe.*  u_walker.*  u_miss_table.*  u_notice.*  u_fill_stage.*
    entry_*_q       south_*_q     entry_fresh_q
}
set spare_control_excluded {entry_wdata_q entry_wmask_q}

# Drivers of the one-cycle nets: the epoch, and the inputs of the tag pipe's
# version check (tag, home, request flags, Bloom probe and the epoch unit's
# way disables and clear-all)
set spare_one_cycle_registers {
    u_epoch_ctrl.epoch_q           u_epoch_ctrl.epoch_prev_q      u_epoch_ctrl.way_disable_q
    u_epoch_ctrl.clear_all_q       u_tag_pipe.t1_valid_q          u_tag_pipe.t1_south_read_q
    u_tag_pipe.t1_south_write_q    u_tag_pipe.t1_remote_read_q    u_tag_pipe.t1_remote_write_q
    u_tag_pipe.t1_line_q           u_tag_pipe.t1_home_q           u_tag_pipe.t1_inline_q
    u_tag_pipe.t1_bloom_read_q     u_tag_pipe.t1_hash0_q          u_tag_pipe.t1_hash1_q
}

# Largest distance of a group's cell from the group's centre (um)
set spare_group_span      6.0

# Distance from a macro's halo and from the keep-out that no group comes
# nearer than (um)
set spare_macro_clearance 1.0

# Fewest groups: the sites of the data checkerboard that lie clear of the
# macros and the keep-out
set spare_group_minimum   17

# Reach of each kind (um, along x plus y) from the control registers, and
# from the drivers of the one-cycle nets where it differs: the wire on M2 to
# M4 that costs a new connection 25 ps at SS
set spare_reach {
    flop 25.0 nand2 25.0 nor2 25.0 inv 25.0 ao22 25.0 oai21 25.0
    and2 35.0 or2 35.0 hold 35.0 isolation 45.0
}
set spare_one_cycle_reach {isolation 15.0}
