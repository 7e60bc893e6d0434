// Share of clock edges that each clock gate passes, printed at the end of a run
module gate_duty (
  input logic clk_in,
  input logic clk_out,
  input logic test_enable
);

  longint unsigned edges_in = 0;
  longint unsigned edges_out = 0;

  always @(posedge clk_in) begin
    if (test_enable === 1'b0) edges_in++;
  end

  always @(posedge clk_out) begin
    if (test_enable === 1'b0) edges_out++;
  end

  final begin
    $display("DUTY %m: %0d of %0d edges (%.1f %%)", edges_out, edges_in,
      edges_in ? 100.0 * edges_out / edges_in : 0.0);
  end

endmodule

bind orewa_clock_gate gate_duty u_gate_duty (.clk_in(clk_in), .clk_out(clk_out), .test_enable(test_enable));
