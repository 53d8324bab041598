// ============================================================================
// celllist_inside.v    Netlist case using only allowed cells
// ============================================================================

module l2s_case_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2x1_ASAP7_75t_R _01_ (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL _02_ (.A(n1), .Y(y));
endmodule

module l2s_case (clk, a, b, c, d, addr, y, q, rd);
  input clk;
  input a;
  input b;
  input c;
  input d;
  input [7:0] addr;
  output y;
  output q;
  output [33:0] rd;
  wire \u_tag.hit ;
  wire [1:0] n;

  (* keep *)
  AO22x1_ASAP7_75t_L _10_ (.A1(a), .A2(b), .B1(c), .B2(d), .Y(n[0]));
  XOR2x1_ASAP7_75t_R \u_hash.x[3] (.A(n[0]), .B(c), .Y(n[1]));
  DFFHQNx1_ASAP7_75t_R \q_reg$_DFF_P_ (.CLK(clk), .D(n[1]), .QN(q));
  l2s_case_leaf u_leaf (.a(a), .b(n[1]), .y(\u_tag.hit ));
  fakeram7_256x34 \u_tag_ram_w0.u_macro (.clk(clk), .ce_in(a), .we_in(b), .addr_in(addr), .wd_in({33'h0, c}), .rd_out(rd));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  assign y = \u_tag.hit ;
endmodule
