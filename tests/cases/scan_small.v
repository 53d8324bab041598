// ============================================================================
// scan_small.v    Hand-made scan netlist with the slice's ports
// ============================================================================

module l2s (clk_core, clk_notice, rst_core_n, rst_notice_n, scan_en, scan_in, scan_out,
    xbar_req_valid, xbar_req_ready, xbar_req_op, xbar_req_id, xbar_req_addr, xbar_req_home,
    xbar_req_wdata, xbar_req_wmask, xbar_rsp_valid, xbar_rsp_ready, xbar_rsp_id,
    xbar_rsp_status, xbar_rsp_data, fab_out_valid, fab_out_vc, fab_out_ready, fab_out_kind,
    fab_out_dest, fab_out_reply, fab_out_addr, fab_out_id, fab_out_version, fab_out_mask,
    fab_out_data, fab_in_valid, fab_in_vc, fab_in_ready, fab_in_kind, fab_in_src, fab_in_home,
    fab_in_addr, fab_in_id, fab_in_version, fab_in_mask, fab_in_data, notice_valid,
    notice_ready, notice_addr, notice_epoch);
 input clk_core;
 input clk_notice;
 input rst_core_n;
 input rst_notice_n;
 input scan_en;
 input [16:0] scan_in;
 output [16:0] scan_out;
 input xbar_req_valid;
 output xbar_req_ready;
 input [1:0] xbar_req_op;
 input [7:0] xbar_req_id;
 input [39:0] xbar_req_addr;
 input [2:0] xbar_req_home;
 input [511:0] xbar_req_wdata;
 input [63:0] xbar_req_wmask;
 output xbar_rsp_valid;
 input xbar_rsp_ready;
 output [7:0] xbar_rsp_id;
 output [1:0] xbar_rsp_status;
 output [511:0] xbar_rsp_data;
 output fab_out_valid;
 output [1:0] fab_out_vc;
 input [2:0] fab_out_ready;
 output [1:0] fab_out_kind;
 output [3:0] fab_out_dest;
 output [2:0] fab_out_reply;
 output [33:0] fab_out_addr;
 output [7:0] fab_out_id;
 output [5:0] fab_out_version;
 output [63:0] fab_out_mask;
 output [511:0] fab_out_data;
 input fab_in_valid;
 input fab_in_vc;
 output [1:0] fab_in_ready;
 input [1:0] fab_in_kind;
 input [2:0] fab_in_src;
 input [2:0] fab_in_home;
 input [33:0] fab_in_addr;
 input [7:0] fab_in_id;
 input [5:0] fab_in_version;
 input [63:0] fab_in_mask;
 input [511:0] fab_in_data;
 input notice_valid;
 output notice_ready;
 input [33:0] notice_addr;
 input notice_epoch;

 wire tie_low;
 wire gated_clk;
 wire scan_enable_buffered;
 wire chain0_link1;
 wire chain0_link2;
 wire chain1_link1;
 wire chain1_link2;
 wire chain1_link3;
 wire chain2_link0;
 wire chain2_link1;
 wire chain2_link2;
 wire chain16_link1;
 wire chain16_link2;
 wire chain3_link1;
 wire chain4_link1;
 wire chain5_link1;
 wire chain6_link1;
 wire chain7_link1;
 wire chain8_link1;
 wire chain9_link1;
 wire chain10_link1;
 wire chain11_link1;
 wire chain12_link1;
 wire chain13_link1;
 wire chain14_link1;
 wire chain15_link1;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(scan_enable_buffered));
 TAPCELL_ASAP7_75t_R tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();

 // Chain 0: three flops of mixed Vt
 SDFHx1_ASAP7_75t_R \chain0_q[0]$_DFF_P_  (.CLK(clk_core), .D(tie_low), .SE(scan_enable_buffered), .SI(scan_in[0]), .QN(chain0_link1));
 SDFHx2_ASAP7_75t_L \chain0_q[1]$_DFF_P_  (.CLK(clk_core), .D(chain0_link1), .SE(scan_enable_buffered), .SI(chain0_link1), .QN(chain0_link2));
 SDFHx4_ASAP7_75t_SL \chain0_q[2]$_DFF_P_  (.CLK(clk_core), .D(chain0_link2), .SE(scan_enable_buffered), .SI(chain0_link2), .QN(scan_out[0]));

 // Chain 1: four flops behind a clock gate that is closed in function
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_core), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_link1));
 SDFHx1_ASAP7_75t_R chain1_second (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(chain1_link1), .QN(chain1_link2));
 SDFHx1_ASAP7_75t_R chain1_third (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(chain1_link2), .QN(chain1_link3));
 SDFHx1_ASAP7_75t_R chain1_fourth (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(chain1_link3), .QN(scan_out[1]));

 // Chain 2: a buffer and an inverter on the links
 BUFx2_ASAP7_75t_R chain2_buffer (.A(scan_in[2]), .Y(chain2_link0));
 SDFHx1_ASAP7_75t_R chain2_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain2_link0), .QN(chain2_link1));
 INVx1_ASAP7_75t_R chain2_inverter (.A(chain2_link1), .Y(chain2_link2));
 SDFHx1_ASAP7_75t_R chain2_second (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(chain2_link2), .QN(scan_out[2]));

 // Chains 3 to 15: two flops each
 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_link1));
 SDFHx1_ASAP7_75t_R chain3_second (.CLK(clk_core), .D(chain3_link1), .SE(scan_en), .SI(chain3_link1), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R chain4_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_link1));
 SDFHx1_ASAP7_75t_R chain4_second (.CLK(clk_core), .D(chain4_link1), .SE(scan_en), .SI(chain4_link1), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R chain5_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_link1));
 SDFHx1_ASAP7_75t_R chain5_second (.CLK(clk_core), .D(chain5_link1), .SE(scan_en), .SI(chain5_link1), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R chain6_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_link1));
 SDFHx1_ASAP7_75t_R chain6_second (.CLK(clk_core), .D(chain6_link1), .SE(scan_en), .SI(chain6_link1), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R chain7_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_link1));
 SDFHx1_ASAP7_75t_R chain7_second (.CLK(clk_core), .D(chain7_link1), .SE(scan_en), .SI(chain7_link1), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R chain8_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_link1));
 SDFHx1_ASAP7_75t_R chain8_second (.CLK(clk_core), .D(chain8_link1), .SE(scan_en), .SI(chain8_link1), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R chain9_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_link1));
 SDFHx1_ASAP7_75t_R chain9_second (.CLK(clk_core), .D(chain9_link1), .SE(scan_en), .SI(chain9_link1), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R chain10_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_link1));
 SDFHx1_ASAP7_75t_R chain10_second (.CLK(clk_core), .D(chain10_link1), .SE(scan_en), .SI(chain10_link1), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R chain11_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_link1));
 SDFHx1_ASAP7_75t_R chain11_second (.CLK(clk_core), .D(chain11_link1), .SE(scan_en), .SI(chain11_link1), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R chain12_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_link1));
 SDFHx1_ASAP7_75t_R chain12_second (.CLK(clk_core), .D(chain12_link1), .SE(scan_en), .SI(chain12_link1), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R chain13_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_link1));
 SDFHx1_ASAP7_75t_R chain13_second (.CLK(clk_core), .D(chain13_link1), .SE(scan_en), .SI(chain13_link1), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R chain14_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_link1));
 SDFHx1_ASAP7_75t_R chain14_second (.CLK(clk_core), .D(chain14_link1), .SE(scan_en), .SI(chain14_link1), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R chain15_first (.CLK(clk_core), .D(tie_low), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_link1));
 SDFHx1_ASAP7_75t_R chain15_second (.CLK(clk_core), .D(chain15_link1), .SE(scan_en), .SI(chain15_link1), .QN(scan_out[15]));

 // Chain 16: three flops on the notice clock
 SDFHx1_ASAP7_75t_R \u_notice_reset.stage1_q$_DFF_P_  (.CLK(clk_notice), .D(rst_notice_n), .SE(scan_en), .SI(scan_in[16]), .QN(chain16_link1));
 SDFHx1_ASAP7_75t_R \u_notice_reset.stage2_q$_DFF_P_  (.CLK(clk_notice), .D(chain16_link1), .SE(scan_en), .SI(chain16_link1), .QN(chain16_link2));
 SDFHx1_ASAP7_75t_R chain16_third (.CLK(clk_notice), .D(tie_low), .SE(scan_en), .SI(chain16_link2), .QN(scan_out[16]));

endmodule
