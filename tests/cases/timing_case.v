// Small two-level case for the timing scripts: clk_sys reaches the
// partition's register through eight more buffers than the top's, and one
// clk_sys to div2 path inside the partition carries a heavy net.
module case_part (clk_sys, clk_div2, clk_div4, from_top, from_top_b, to_top, to_top_b, b_in, b_out);
  input clk_sys;
  input clk_div2;
  input clk_div4;
  input from_top;
  input from_top_b;
  output to_top;
  output to_top_b;
  input b_in;
  output b_out;
  wire n_slow;
  wire n_div2;
  wire [8:0] clk_chain;

  BUFx2_ASAP7_75t_R slow_buffer (.A(from_top), .Y(n_slow));
  DFFHQNx1_ASAP7_75t_R r_div2 (.CLK(clk_div2), .D(n_slow), .QN(n_div2));
  DFFHQNx1_ASAP7_75t_R r_div4 (.CLK(clk_div4), .D(n_div2), .QN(to_top));
  DFFHQNx1_ASAP7_75t_R r_div2b (.CLK(clk_div2), .D(from_top_b), .QN(to_top_b));

  assign clk_chain[0] = clk_sys;
  BUFx2_ASAP7_75t_R c1 (.A(clk_chain[0]), .Y(clk_chain[1]));
  BUFx2_ASAP7_75t_R c2 (.A(clk_chain[1]), .Y(clk_chain[2]));
  BUFx2_ASAP7_75t_R c3 (.A(clk_chain[2]), .Y(clk_chain[3]));
  BUFx2_ASAP7_75t_R c4 (.A(clk_chain[3]), .Y(clk_chain[4]));
  BUFx2_ASAP7_75t_R c5 (.A(clk_chain[4]), .Y(clk_chain[5]));
  BUFx2_ASAP7_75t_R c6 (.A(clk_chain[5]), .Y(clk_chain[6]));
  BUFx2_ASAP7_75t_R c7 (.A(clk_chain[6]), .Y(clk_chain[7]));
  BUFx2_ASAP7_75t_R c8 (.A(clk_chain[7]), .Y(clk_chain[8]));
  DFFHQNx1_ASAP7_75t_R r_sys (.CLK(clk_chain[8]), .D(b_in), .QN(b_out));
endmodule

module case_top (clk_sys, clk_div2, clk_div4, d, q);
  input clk_sys;
  input clk_div2;
  input clk_div4;
  input d;
  output q;
  wire clk_sys_tree;
  wire n_sys1;
  wire n_sys2;
  wire n_div4;
  wire n_div4b;
  wire n_div2b;

  BUFx4_ASAP7_75t_R root (.A(clk_sys), .Y(clk_sys_tree));
  DFFHQNx1_ASAP7_75t_R r_sys1 (.CLK(clk_sys_tree), .D(n_div4), .QN(n_sys1));
  DFFHQNx1_ASAP7_75t_R r_sys2 (.CLK(clk_sys_tree), .D(n_div2b), .QN(n_sys2));
  DFFHQNx1_ASAP7_75t_R r_div4b (.CLK(clk_div4), .D(n_sys2), .QN(n_div4b));
  case_part u_part0 (.clk_sys(clk_sys_tree), .clk_div2(clk_div2), .clk_div4(clk_div4),
    .from_top(n_sys1), .from_top_b(n_div4b), .to_top(n_div4), .to_top_b(n_div2b), .b_in(d), .b_out(q));
endmodule
