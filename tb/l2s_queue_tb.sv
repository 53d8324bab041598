// ============================================================================
// l2s_queue_tb.sv   Port-level testbench of the queue depths
// ============================================================================

`timescale 1ns/1ps

module l2s_queue_tb;

  import l2s_tb_pkg::*;

  // ==========================================================================
  // Clocks and reset pins
  // ==========================================================================

  logic    clk_core     = 1'b0;
  logic    clk_notice   = 1'b0;
  logic    rst_core_n   = 1'b0;
  logic    rst_notice_n = 1'b0;
  real     period_ns;
  realtime core_half;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    core_half = $rtoi(period_ns * 1000.0 / 2.0 + 0.5) / 1000.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #0.217;
    forever #0.5 clk_notice = ~clk_notice;
  end

  longint cyc  = 0;
  longint ncyc = 0;

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(posedge clk_notice) ncyc <= ncyc + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         xbar_req_valid = 1'b0;
  logic         xbar_req_ready;
  logic [1:0]   xbar_req_op = '0;
  logic [7:0]   xbar_req_id = '0;
  logic [39:0]  xbar_req_addr = '0;
  logic [2:0]   xbar_req_home = '0;
  logic [511:0] xbar_req_wdata = '0;
  logic [63:0]  xbar_req_wmask = '0;
  logic         xbar_rsp_valid;
  logic         xbar_rsp_ready = 1'b0;
  logic [7:0]   xbar_rsp_id;
  logic [1:0]   xbar_rsp_status;
  logic [511:0] xbar_rsp_data;
  logic         fab_out_valid;
  logic [1:0]   fab_out_vc;
  logic [2:0]   fab_out_ready = '0;
  logic [1:0]   fab_out_kind;
  logic [3:0]   fab_out_dest;
  logic [2:0]   fab_out_reply;
  logic [33:0]  fab_out_addr;
  logic [7:0]   fab_out_id;
  logic [5:0]   fab_out_version;
  logic [63:0]  fab_out_mask;
  logic [511:0] fab_out_data;
  logic         fab_in_valid = 1'b0;
  logic         fab_in_vc = 1'b0;
  logic [1:0]   fab_in_ready;
  logic [1:0]   fab_in_kind = '0;
  logic [2:0]   fab_in_src = '0;
  logic [2:0]   fab_in_home = '0;
  logic [33:0]  fab_in_addr = '0;
  logic [7:0]   fab_in_id = '0;
  logic [5:0]   fab_in_version = '0;
  logic [63:0]  fab_in_mask = '0;
  logic [511:0] fab_in_data = '0;
  logic         notice_valid = 1'b0;
  logic         notice_ready;
  logic [33:0]  notice_addr = '0;
  logic         notice_epoch = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  l2s dut (
    .clk_core        (clk_core),
    .clk_notice      (clk_notice),
    .rst_core_n      (rst_core_n),
    .rst_notice_n    (rst_notice_n),
    .xbar_req_valid  (xbar_req_valid),
    .xbar_req_ready  (xbar_req_ready),
    .xbar_req_op     (xbar_req_op),
    .xbar_req_id     (xbar_req_id),
    .xbar_req_addr   (xbar_req_addr),
    .xbar_req_home   (xbar_req_home),
    .xbar_req_wdata  (xbar_req_wdata),
    .xbar_req_wmask  (xbar_req_wmask),
    .xbar_rsp_valid  (xbar_rsp_valid),
    .xbar_rsp_ready  (xbar_rsp_ready),
    .xbar_rsp_id     (xbar_rsp_id),
    .xbar_rsp_status (xbar_rsp_status),
    .xbar_rsp_data   (xbar_rsp_data),
    .fab_out_valid   (fab_out_valid),
    .fab_out_vc      (fab_out_vc),
    .fab_out_ready   (fab_out_ready),
    .fab_out_kind    (fab_out_kind),
    .fab_out_dest    (fab_out_dest),
    .fab_out_reply   (fab_out_reply),
    .fab_out_addr    (fab_out_addr),
    .fab_out_id      (fab_out_id),
    .fab_out_version (fab_out_version),
    .fab_out_mask    (fab_out_mask),
    .fab_out_data    (fab_out_data),
    .fab_in_valid    (fab_in_valid),
    .fab_in_vc       (fab_in_vc),
    .fab_in_ready    (fab_in_ready),
    .fab_in_kind     (fab_in_kind),
    .fab_in_src      (fab_in_src),
    .fab_in_home     (fab_in_home),
    .fab_in_addr     (fab_in_addr),
    .fab_in_id       (fab_in_id),
    .fab_in_version  (fab_in_version),
    .fab_in_mask     (fab_in_mask),
    .fab_in_data     (fab_in_data),
    .notice_valid    (notice_valid),
    .notice_ready    (notice_ready),
    .notice_addr     (notice_addr),
    .notice_epoch    (notice_epoch),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================

  int     seed;
  int     errors = 0;
  bit     finished = 1'b0;
  bit     verbose = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH ERROR @%0t cycle %0d: %s", $realtime, cyc, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int word = 0; word < 16; word++) value[32*word +: 32] = $urandom;
    return value;
  endfunction

  function automatic mask_t random_partial_mask();
    mask_t mask;
    mask = {$urandom, $urandom};
    if (mask == '1) mask[urange(0, 63)] = 1'b0;
    return mask;
  endfunction

  `include "l2s_tb_env.svh"
  `include "l2s_queue_tests.svh"

endmodule
