# ============================================================================
# scan.tcl    Scan flops and chains
# ============================================================================

# Plain flop to scan flop, by drive strength; the Vt suffix is kept
set plain_flop_pattern {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_flop_format   {SDFHx%s_ASAP7_75t_%s}

# Ports
set scan_enable_port   scan_en
set scan_in_port       scan_in
set scan_out_port      scan_out

# Chains by clock: index of the first chain and number of chains
set scan_chains        {clk_core {0 16} clk_notice {16 1}}

# First stages of synchronisers; each is followed in its chain by the
# register whose name has stage2 in place of stage1
set sync_first_stage   {*stage1_q*}
set sync_first_word    stage1
set sync_second_word   stage2

# Height of the bands that the chain order sweeps (um)
set scan_band_height   10.0
