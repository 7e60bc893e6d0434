// Ingress input registers and protection selector
//
// For a protected slot, I_w takes port 3's word with its own lane and fail
// bits in place of port w's, and port 3's word goes into I_3 marked as failed.
module orewa_ingress_select
  import orewa_pkg::*;
(
  input  logic                      clk_div2,
  input  logic [3:0][WORD_BITS-1:0] ing_data,
  input  logic [3:0][LANES-1:0]     ing_valid,
  input  logic [3:0]                ing_fail,
  input  logic [NUM_WORKING-1:0]    protect,
  output logic [3:0][WORD_BITS-1:0] write_word,
  output logic [3:0][LANES-1:0]     write_lanes,
  output logic [3:0]                write_fail
);

  // Input registers
  logic [3:0][WORD_BITS-1:0] data_q;
  logic [3:0][LANES-1:0]     valid_q;
  logic [3:0]                fail_q;

  always_ff @(posedge clk_div2) begin
    data_q <= ing_data;
    valid_q <= ing_valid;
    fail_q <= ing_fail;
  end

  // One select register beside each working port's I_w
  logic [NUM_WORKING-1:0] select_q;
  logic                   preempt_q;

  always_ff @(posedge clk_div2) begin
    select_q <= protect;
    preempt_q <= |protect;
  end

  always_comb begin
    for (int w = 0; w < NUM_WORKING; w++) begin
      write_word[w] = select_q[w] ? data_q[PROTECT_PORT] : data_q[w];
      write_lanes[w] = select_q[w] ? valid_q[PROTECT_PORT] : valid_q[w];
      write_fail[w] = select_q[w] ? fail_q[PROTECT_PORT] : fail_q[w];
    end
    write_word[PROTECT_PORT] = data_q[PROTECT_PORT];
    write_lanes[PROTECT_PORT] = valid_q[PROTECT_PORT];
    write_fail[PROTECT_PORT] = fail_q[PROTECT_PORT] | preempt_q;
  end

endmodule
