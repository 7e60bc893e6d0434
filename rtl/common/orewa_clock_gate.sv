// Clock gate from a kit integrated clock-gating cell
module orewa_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  // The cell's latch is open while clk_in is low, so an enable that settles
  // within the low phase decides the next rising edge and cannot glitch the
  // output. test_enable passes every edge. Synthesis would turn a gate whose
  // enable is tied high into a wire, which unmatches a partition's pins.
  (* dont_touch = "true" *)
  ICGx2_ASAP7_75t_R u_gate (
    .CLK(clk_in),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_out)
  );

endmodule
