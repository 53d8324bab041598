# ============================================================================
# pins.tcl    Pin table and the regions it came from
# ============================================================================

# Fixed pin shapes, one row a port
set pin_table             flow/pin_table.tsv

# ----------------------------------------------------------------------------
# Regions of flow/pin_regions.tcl
# ----------------------------------------------------------------------------
# Layers for pins on the north and south edges, and on the east and west
set pin_vertical_layers   {M5 M7}
set pin_horizontal_layers {M6}

# Wide buses split by half-line: bits below the split face channel A
set half_line_buses       {xbar_req_wdata xbar_rsp_data fab_out_data fab_in_data}
set half_mask_buses       {xbar_req_wmask fab_out_mask fab_in_mask}
set line_bits             512
set mask_bits             64

# Stretch of the west edge for the notice port, and of the east edge for
# clocks, resets and scan (um from the die's south edge)
set notice_pin_span       {30.0 80.0}
set east_pin_span         {20.0 140.0}
set corner_avoidance      2.0
