// ============================================================================
// l2s_data_path.sv    Half-line channel: write, merge and read registers
// ============================================================================

module l2s_data_path (
  input  logic          clk,
  input  logic          scan_en,

  // Write data of the operation in T1, still held in the register it was
  // granted from
  input  logic [255:0]  south_data,
  input  logic [31:0]   south_mask,
  input  logic [255:0]  remote_data,
  input  logic [31:0]   remote_mask,
  input  logic          t1_remote,

  // Write register source for the next cycle: 0 request, 1 fill, 2 merged line
  input  logic [1:0]    write_select,
  input  logic [255:0]  fill_data_t1,

  // Macro access in T2
  input  logic [7:0]    addr_next,
  input  logic [3:0]    enable,
  input  logic [3:0]    write,

  // Read register in T3
  input  logic [3:0]    way_next,
  input  logic          read_load,
  input  logic          read_fill,
  input  logic [255:0]  fill_data_t3,

  // Macros
  output logic [3:0]    ram_enable,
  output logic [3:0]    ram_write,
  output logic [7:0]    ram_addr,
  output logic [255:0]  ram_wdata,
  input  logic [1023:0] ram_rdata,

  // Results
  output logic [255:0]  t2_data,
  output logic [31:0]   t2_mask,
  output logic [255:0]  read_data
);

  // ==========================================================================
  // Request data pipeline
  // ==========================================================================

  // These registers load every cycle; only a write in the matching stage reads them
  logic [255:0] t1_data;
  logic [31:0]  t1_mask;
  logic [255:0] t2_data_q;
  logic [31:0]  t2_mask_q;
  logic [255:0] t3_data_q;
  logic [31:0]  t3_mask_q;

  assign t1_data = t1_remote ? remote_data : south_data;
  assign t1_mask = t1_remote ? remote_mask : south_mask;

  always_ff @(posedge clk) begin
    t2_data_q <= t1_data;
    t2_mask_q <= t1_mask;
    t3_data_q <= t2_data_q;
    t3_mask_q <= t2_mask_q;
  end

  assign t2_data = t2_data_q;
  assign t2_mask = t2_mask_q;

  // ==========================================================================
  // Way select in T3
  // ==========================================================================

  // Each channel keeps its own copy so that the select fans out locally
  logic [3:0]   way_q;
  logic [255:0] way_data;

  always_ff @(posedge clk) begin
    way_q <= way_next;
  end

  // AND-OR form keeps the outputs of idle macros out of the result
  always_comb begin
    way_data = '0;
    for (int way = 0; way < 4; way++) begin
      way_data = way_data | (ram_rdata[256*way +: 256] & {256{way_q[way]}});
    end
  end

  // ==========================================================================
  // Partial write merge
  // ==========================================================================

  logic [255:0] merged;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      merged[8*byte_index +: 8] = t3_mask_q[byte_index] ? t3_data_q[8*byte_index +: 8] : way_data[8*byte_index +: 8];
    end
  end

  // ==========================================================================
  // Macro inputs
  // ==========================================================================

  logic [255:0] write_q;
  logic [7:0]   addr_q;
  logic [1:0]   write_select_q;

  always_ff @(posedge clk) begin
    write_select_q <= write_select;
    addr_q         <= addr_next;
    case (write_select_q)
      2'd1:    write_q <= fill_data_t1;
      2'd2:    write_q <= merged;
      default: write_q <= t1_data;
    endcase
  end

  assign ram_enable = enable;
  assign ram_write  = write;
  assign ram_addr   = addr_q;
  assign ram_wdata  = write_q;

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic         read_clk;
  logic [255:0] read_q;

  l2s_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_fill ? fill_data_t3 : way_data;
  end

  assign read_data = read_q;

endmodule
