// Egress bridge and the output registers towards the partitions
//
// For a protected slot, port 3 sends E_w's word with its written and flag
// bits in place of E_3's, while port w keeps its own copy.
module orewa_egress_bridge
  import orewa_pkg::*;
(
  input  logic                      clk_div2,
  input  logic                      rst_div2_n,
  input  logic [NUM_WORKING-1:0]    protect,
  input  logic [3:0][WORD_BITS-1:0] read_word,
  input  logic [3:0][LANES-1:0]     read_lanes,
  input  logic [3:0]                read_fail,
  input  logic [3:0]                read_written,
  input  logic [3:0][SLOT_BITS-1:0] read_slot,
  input  logic [3:0]                read_commit,
  output logic [3:0][WORD_BITS-1:0] egr_data,
  output logic [3:0][LANES-1:0]     egr_valid,
  output logic [3:0]                egr_fail,
  output logic [3:0]                egr_written,
  output logic [3:0][SLOT_BITS-1:0] egr_slot,
  output logic [3:0]                ctl_commit
);

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  logic [NUM_WORKING-1:0] select_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      select_q <= '0;
    end else begin
      select_q <= protect;
    end
  end

  // Source of each output port
  logic [3:0][1:0] source;

  always_comb begin
    for (int q = 0; q < NUM_WORKING; q++) begin
      source[q] = 2'(q);
    end
    source[PROTECT_PORT] = 2'(PROTECT_PORT);
    for (int w = NUM_WORKING - 1; w >= 0; w--) begin
      if (select_q[w]) begin
        source[PROTECT_PORT] = 2'(w);
      end
    end
  end

  // Output registers
  logic [3:0][WORD_BITS-1:0] data_q;
  logic [3:0][LANES-1:0]     valid_q;
  logic [3:0]                fail_q;
  logic [3:0]                written_q;
  logic [3:0][SLOT_BITS-1:0] slot_q;
  logic [3:0]                commit_q;

  always_ff @(posedge clk_div2) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      data_q[q] <= read_word[source[q]];
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (!rst_q) begin
        valid_q[q] <= '0;
        fail_q[q] <= 1'b0;
        written_q[q] <= 1'b0;
        slot_q[q] <= '0;
        commit_q[q] <= 1'b0;
      end else begin
        valid_q[q] <= read_lanes[source[q]];
        fail_q[q] <= read_fail[source[q]];
        written_q[q] <= read_written[source[q]];
        slot_q[q] <= read_slot[q];
        commit_q[q] <= read_commit[q];
      end
    end
  end

  assign egr_data = data_q;
  assign egr_valid = valid_q;
  assign egr_fail = fail_q;
  assign egr_written = written_q;
  assign egr_slot = slot_q;
  assign ctl_commit = commit_q;

endmodule
