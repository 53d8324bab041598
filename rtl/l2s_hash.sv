// ============================================================================
// l2s_hash.sv         H3 hash pair over line address bits 39:11
// ============================================================================

module l2s_hash (
  input  logic [28:0]  line,
  input  logic [347:0] seeds,
  output logic [5:0]   hash0,
  output logic [5:0]   hash1
);

  // Seed mask for hash h bit b at seeds[29*(6*h+b) +: 29]
  always_comb begin
    for (int b = 0; b < 6; b++) begin
      hash0[b] = ^(line & seeds[29*b +: 29]);
      hash1[b] = ^(line & seeds[29*(6+b) +: 29]);
    end
  end

endmodule
