// Divide-by-2 and divide-by-4 clock enables on clk_sys, phased by div_align_pulse
//
// A two-bit count gives the clk_sys cycle within a div4 cycle (0 starts at a
// div4 rising edge), and the two enables decode its next value for the clock
// gates, whose latches take it in the low phase before that edge. The core
// reset does not touch any of it. A rising edge of the registered
// div_align_pulse lets the dividers run to the end of their div4 cycle and
// hold there (both clocks low) until the aligned edge, four clk_sys edges
// after the edge that first samples the pulse, so no cycle is ever shortened.
module orewa_divider (
  input  logic       clk_sys,
  input  logic       div_align_pulse,
  output logic       div2_enable,
  output logic       div4_enable,
  output logic [1:0] count_next,
  output logic       phase_load
);

  logic align_sample;
  logic align_last;
  logic align_start;
  logic [3:1] align_stage;
  logic align_busy;
  logic aligned_edge;
  logic last_hold;
  logic hold;
  logic [1:0] count;

  // Pulse pin register and rising edge
  always_ff @(posedge clk_sys) begin
    align_sample <= div_align_pulse;
    align_last <= align_sample;
  end

  assign align_start = align_sample & ~align_last;

  // Cycles since the pulse edge
  always_ff @(posedge clk_sys) begin
    align_stage <= {align_stage[2:1], align_start};
  end

  assign align_busy = align_start | align_stage[1] | align_stage[2];
  assign aligned_edge = align_stage[3] & ~align_busy;
  assign last_hold = align_stage[2] & ~align_start & ~align_stage[1];
  assign hold = (count == 2'd3) & (align_busy | align_stage[3]) & ~aligned_edge;

  // The count is 3 in the cycle before the aligned edge at every phase, and
  // 0 after it. Loading both changes nothing in silicon, but it takes a
  // four-state simulation out of X with the clocks low before their first
  // rising edge, which gate models need to see a clean edge.
  always_comb begin
    if (aligned_edge) begin
      count_next = 2'd0;
    end else if (last_hold) begin
      count_next = 2'd3;
    end else if (hold) begin
      count_next = 2'd3;
    end else begin
      count_next = count + 2'd1;
    end
  end

  always_ff @(posedge clk_sys) begin
    count <= count_next;
  end

  // Gate enables for the cycle that the next edge starts
  assign div2_enable = ~count_next[0];
  assign div4_enable = (count_next == 2'd0);

  // The div2 phase register loads at the aligned edge. This flag changes
  // only on clk_sys edges that are never div2 rising edges, so the
  // crossing behaves the same in zero-delay simulation and in silicon.
  always_ff @(posedge clk_sys) begin
    phase_load <= align_stage[2] | align_stage[3];
  end

  // Before the first pulse the power-up state may give any edge, and the
  // first alignment may find the count unknown.
  aligned_edge_on_count_3 : assert property (
    @(posedge clk_sys) (aligned_edge && $past(align_start, 3)) |-> (count == 2'd3) || $isunknown(count)
  );

endmodule
