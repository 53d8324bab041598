/* ========================================================================== */
/* asap7sc7p5t_SIMPLE_LVT_SS_nldm_case.lib Liberty case, cell names only */
/* ========================================================================== */

library (asap7sc7p5t_SIMPLE_LVT_SS_case) {
  cell (NAND2x1_ASAP7_75t_L) {
  }
  cell (AO32x1_ASAP7_75t_R) {
  }
}
