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

# Mesh on M8 and M9: each rail on a 40 um pitch, VDD and VSS half a pitch
# apart. A single line of 1.6 um dropped several millivolts on the M8 run
# from a bump to the M7 straps, and the kit allows at most 2 um, so each
# rail line is a bundle of three 2 um lines. The grid generator drops a line
# closer than about 3 um to another of its net, so they stand 5 um apart.
set mesh_width         2.0
set mesh_lines         3
set mesh_line_pitch    5.0
set mesh_pitch         40.0
set mesh_center        10.8

# M7 straps carry the mesh down to M6. Each rail has one every 8 um, so that
# one of each rail lies under each of its M9 lines; one strap per M9 line
# left 15 mV of drop along M7 between the M8 lines.
set m7_width           0.544
set m7_pitch           8.0

# Strap pitch of each rail over the tag and Bloom macros (um)
set narrow_macro_pitch 1.08

# Via pitches that keep the cut spacing rules from M6 up
set m6_m7_cut_pitch    {0.08 0.08}
set m7_m8_cut_pitch    {0.08 0.08}
set m8_m9_cut_pitch    {0.114 0.114}

# Taps
set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
