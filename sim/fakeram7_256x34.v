// ============================================================================
// fakeram7_256x34.v   Model of the 256x34 single-port SRAM macro
// ============================================================================

module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] mem [0:255];

  integer word;

  // Read data is valid only in the cycle after an enabled access, so an idle
  // cycle drives X. An unknown enable, write or address corrupts every word.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {34{1'bx}};
    end else if ((ce_in === 1'b1) && (^{we_in, addr_in} !== 1'bx)) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      for (word = 0; word < 256; word = word + 1) begin
        mem[word] <= {34{1'bx}};
      end
      rd_out <= {34{1'bx}};
    end
  end

endmodule
