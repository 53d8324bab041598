// ============================================================================
// l2s_reset_sync.sv   Reset pin synchroniser
// ============================================================================

module l2s_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;

  // The pin is sampled like an asynchronous data input because the library's
  // scan flops have no asynchronous reset. Assertion and release both take
  // two clock edges to reach rst_n.
  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  assign rst_n = stage2_q;

endmodule
