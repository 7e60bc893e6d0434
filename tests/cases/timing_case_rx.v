// Rx crossing case for flat timing: inside the partition copy, an rx_clk
// flop reaches a clk_sys flop through a heavy net, later than the
// partition's bound of one clk_sys period but within the top's rx_clk bound.
module case_rx_part (clk_sys, clk_div2, rx_clk, d, q);
  input clk_sys;
  input clk_div2;
  input rx_clk;
  input d;
  output q;
  wire n_rx;
  wire n_heavy;
  wire n_sys;

  DFFHQNx1_ASAP7_75t_R r_rx (.CLK(rx_clk), .D(d), .QN(n_rx));
  BUFx2_ASAP7_75t_R heavy_buffer (.A(n_rx), .Y(n_heavy));
  DFFHQNx1_ASAP7_75t_R r_sys (.CLK(clk_sys), .D(n_heavy), .QN(n_sys));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_sys), .D(n_sys), .QN(q));
endmodule

module case_rx_top (clk_sys, clk_div2, rx_clk_0, d, q);
  input clk_sys;
  input clk_div2;
  input rx_clk_0;
  input d;
  output q;

  case_rx_part u_part0 (.clk_sys(clk_sys), .clk_div2(clk_div2), .rx_clk(rx_clk_0), .d(d), .q(q));
endmodule
