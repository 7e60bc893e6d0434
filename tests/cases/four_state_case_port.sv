// Partition of the four-state cases: its two ring read gates under the names a
// netlist gives them
module orewa_port (
  input logic clk_sys,
  input logic enable
);

  ICGx2_ASAP7_75t_R \u_ring_low.u_read_gate.u_gate  (.CLK(clk_sys), .ENA(enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_ring_high.u_read_gate.u_gate  (.CLK(clk_sys), .ENA(enable), .SE(1'b0), .GCLK());

endmodule
