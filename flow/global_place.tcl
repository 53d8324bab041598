# ============================================================================
# global_place.tcl    First global placement, before stitching
# ============================================================================

source flow/setup.tcl
source flow/settings/place.tcl

load_stage 2_5_scan_swap

global_placement -timing_driven -routability_driven -density $place_density

write_db [stage_db 3_1_global_place]
