# ============================================================================
# grid.tcl    Power grid and well taps
# ============================================================================

# Followpins on M1 and M2, straps on M5 and M6 (um)
set rail_width         0.018
set m5_width           0.12
set m5_spacing         0.072
set m5_pitch           5.4
set m5_offset          0.3
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m6_offset          0.513

# Mesh on M8 and M9: each rail on a 40 um pitch, VDD and VSS half a pitch apart
set mesh_width         1.6
set mesh_pitch         40.0
set mesh_offset        10.0

# M7 straps under the M9 straps carry the mesh down to M6
set m7_width           0.544

# Via pitches that keep the cut spacing rules from M6 up
set m6_m7_cut_pitch    {0.08 0.08}
set m7_m8_cut_pitch    {0.08 0.08}
set m8_m9_cut_pitch    {0.114 0.114}

# Taps
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
