// Rising edges into and out of every clock gate, printed at the end of a run
module gate_edges (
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
    $display("GATE %m: %0d of %0d edges passed (%.1f %%)", edges_out, edges_in,
      edges_in ? 100.0 * edges_out / edges_in : 0.0);
  end

endmodule

bind orewa_clock_gate gate_edges u_gate_edges (.clk_in(clk_in), .clk_out(clk_out), .test_enable(test_enable));
