# ============================================================================
# floorplan.tcl    Outline, keep-out and macro arrangement
# ============================================================================

# Outline (um)
set die_width          347.4
set die_height         231.6
set core_margin        1.08

# Monitor keep-out in the north-east corner, as shares of the outline
set keepout_width_share  0.20
set keepout_height_share 0.25
set keepout_layers       {M1 M2 M3 M4 M5}

# Macro arrangement (um)
set spine_gap          24.0

# Macro instances: data by way and half-line channel (0 for bits 255:0),
# tags by way, Bloom filters by number
set data_macro_master  fakeram7_256x256
set tag_macro_master   fakeram7_256x34
set bloom_macro_master fakeregfile_64x64
set data_macro_name    {*g_channel\[%2$d\].g_way\[%1$d\].*}
set data_channel_name  {*g_channel\[%d\].*}
set tag_macro_name     {*g_tag\[%d\].*}
set bloom_macro_name   {*g_bloom\[%d\].*}

# Rows kept clear around macros for pin access (um)
set macro_row_halo     1.0
