// Rising edges in and out of each macro clock gate, printed at the end of a run
module gate_edges (
  input logic clk_in,
  input logic clk_out,
  input logic test_mode
);

  longint unsigned edges_in = 0;
  longint unsigned edges_out = 0;

  always @(posedge clk_in) begin
    if (test_mode === 1'b0) edges_in++;
  end

  always @(posedge clk_out) begin
    if (test_mode === 1'b0) edges_out++;
  end

  final begin
    $display("GATE %m: %0d of %0d edges passed (%.1f %%)", edges_out, edges_in,
      edges_in ? 100.0 * edges_out / edges_in : 0.0);
  end

endmodule

bind orewa_tsi_ram gate_edges u_gate_edges (.clk_in(clk_sys), .clk_out(macro_clock), .test_mode(test_mode));
bind orewa_map_ram gate_edges u_gate_edges (.clk_in(clk), .clk_out(macro_clock), .test_mode(test_mode));
