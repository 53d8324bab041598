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
  input  logic          t2_load,

  // Write register source for the next cycle: 0 request, 1 fill, 2 merged
  // line; its load for a data macro write in the next cycle
  input  logic [1:0]    write_select,
  input  logic          write_load,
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

  // T2 holds the request data of a lookup, which an outbound push may take.
  // T3 loads only for a partial write that hit, whose merge reads it; bit 1
  // of the select marks that case and keeps the fill grant off the enable.
  logic [255:0] t1_data;
  logic [31:0]  t1_mask;
  logic [255:0] t2_data_q;
  logic [31:0]  t2_mask_q;
  logic [255:0] t3_data_q;
  logic [31:0]  t3_mask_q;
  logic         t2_clk;
  logic         t3_clk;

  assign t1_data = t1_remote ? remote_data : south_data;
  assign t1_mask = t1_remote ? remote_mask : south_mask;

  l2s_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      (t2_load),
    .test_enable (scan_en),
    .gclk        (t2_clk)
  );

  l2s_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      (write_select[1]),
    .test_enable (scan_en),
    .gclk        (t3_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_data_q <= t1_data;
    t2_mask_q <= t1_mask;
  end

  always_ff @(posedge t3_clk) begin
    t3_data_q <= t2_data_q;
    t3_mask_q <= t2_mask_q;
  end

  assign t2_data = t2_data_q;
  assign t2_mask = t2_mask_q;

  // ==========================================================================
  // Way select in T3
  // ==========================================================================

  // Each channel keeps its own copy so that the select fans out locally. It
  // loads on a hit, the only case in which T3 reads the way data.
  logic [3:0]   way_q;
  logic [255:0] way_data;
  logic         way_clk;

  l2s_clock_gate u_way_gate (
    .clk         (clk),
    .enable      (way_next != 4'b0000),
    .test_enable (scan_en),
    .gclk        (way_clk)
  );

  always_ff @(posedge way_clk) begin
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

  // The address loads for every access of the next cycle and the write
  // register for every write
  logic [255:0] write_q;
  logic [7:0]   addr_q;
  logic [1:0]   write_select_q;
  logic         addr_clk;
  logic         write_clk;

  l2s_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (t2_load | write_load),
    .test_enable (scan_en),
    .gclk        (addr_clk)
  );

  l2s_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk) begin
    write_select_q <= write_select;
  end

  always_ff @(posedge addr_clk) begin
    addr_q <= addr_next;
  end

  always_ff @(posedge write_clk) begin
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
