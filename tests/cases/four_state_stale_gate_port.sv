// Partition of the four-state cases: its two ring read gates under the names a
// netlist gives them, and one context gate whose enable no reset clears, a
// gate that the bench's lists do not name
module orewa_port (
  input logic clk_sys,
  input logic enable
);

  ICGx2_ASAP7_75t_R \u_ring_low.u_read_gate.u_gate  (.CLK(clk_sys), .ENA(enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_ring_high.u_read_gate.u_gate  (.CLK(clk_sys), .ENA(enable), .SE(1'b0), .GCLK());

  logic stale_enable;
  always_ff @(posedge clk_sys) begin
    stale_enable <= stale_enable;
  end
  ICGx4DC_ASAP7_75t_SL \u_align.g_context[0].u_gate.u_gate  (.CLK(clk_sys), .ENA(stale_enable), .SE(1'b0), .GCLK());

endmodule
