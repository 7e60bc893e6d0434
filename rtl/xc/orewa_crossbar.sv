// 4x4 crossbar of slot words between the I_p reads and the E_q writes
//
// Each E_q keeps its own select, taken from the map row one stage before the
// I_p read words appear, and split per lane to keep the fanout of each
// register low.
module orewa_crossbar
  import orewa_pkg::*;
(
  input  logic                      clk_div2,
  input  logic [3:0][1:0]           map_select,
  input  logic [3:0][WORD_BITS-1:0] read_word,
  input  logic [3:0][LANES-1:0]     read_lanes,
  input  logic [3:0]                read_fail,
  output logic [3:0][WORD_BITS-1:0] write_word,
  output logic [3:0][LANES-1:0]     write_lanes,
  output logic [3:0]                write_fail
);

  logic [3:0][1:0]            select_q;
  logic [3:0][LANES-1:0][1:0] lane_select_q;

  always_ff @(posedge clk_div2) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      select_q[q] <= map_select[q];
      for (int l = 0; l < LANES; l++) begin
        lane_select_q[q][l] <= select_q[q];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int l = 0; l < LANES; l++) begin
        write_word[q][l*LANE_BITS +: LANE_BITS] = read_word[lane_select_q[q][l]][l*LANE_BITS +: LANE_BITS];
      end
      write_lanes[q] = read_lanes[lane_select_q[q][0]];
      write_fail[q] = read_fail[lane_select_q[q][0]];
    end
  end

endmodule
