// Clock delay from a kit hold buffer, matched to a divider flop's clock-to-output
module orewa_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // HB4xp67 into the clock mux gives 66 ps at FF and 127 ps at SS, against
  // 63 ps and 136 ps for the divider's DFFHQNx1 and output inverter. We err
  // long at FF, because a short shift leg eats the TSI hold lead.
  HB4xp67_ASAP7_75t_R u_delay (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
