// ============================================================================
// celllist_behavioural.v    RTL that the netlist check must refuse
// ============================================================================

module l2s_case (clk, d, q);
  input clk;
  input d;
  output reg q;

  always @(posedge clk) q <= d;
endmodule
