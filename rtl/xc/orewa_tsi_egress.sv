// Egress time-slot interchange E_q
//
// Crossbar words are written in map order and read in slot order towards
// partition q, through two pages of 80 rows that alternate every slot cycle.
// Beside the lane-valid and source-failed bits, each row keeps a written bit,
// which the first write of a sweep clears for the whole page. Each page also
// remembers whether its sweep began under a new map, and hands that on with
// slot 0 when the page is read, which becomes ctl_commit.
//
// The flag array is written one div2 cycle before the macro, straight from the
// crossbar, and looked up one cycle before the macro read, so that its read
// has a pipeline stage of its own. Writes and reads keep the same order as
// those of the macro.
module orewa_tsi_egress
  import orewa_pkg::*;
(
  input  logic                 clk_sys,
  input  logic                 clk_div2,
  input  logic                 rst_div2_n,
  input  logic                 sys_phase,
  input  logic                 test_mode,
  input  logic                 map_page,
  input  logic                 map_first,
  input  logic                 map_commit,
  input  logic [SLOT_BITS-1:0] map_field,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [LANES-1:0]     write_lanes,
  input  logic                 write_fail,
  input  logic [SLOT_BITS:0]   read_tap,
  output logic [WORD_BITS-1:0] read_word,
  output logic [LANES-1:0]     read_lanes,
  output logic                 read_fail,
  output logic                 read_written,
  output logic [SLOT_BITS-1:0] read_slot,
  output logic                 read_commit
);

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  // Map row fields, two stages to meet the crossbar output
  logic                 row_page_q [2];
  logic                 row_first_q [2];
  logic                 row_commit_q [2];
  logic [SLOT_BITS-1:0] row_field_q [2];
  logic                 row_live_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      for (int i = 0; i < 2; i++) begin
        row_page_q[i] <= 1'b0;
        row_first_q[i] <= 1'b0;
        row_commit_q[i] <= 1'b0;
        row_field_q[i] <= SLOT_BITS'(MAP_NO_WRITE);
      end
      row_live_q <= 1'b0;
    end else begin
      row_page_q[0] <= map_page;
      row_first_q[0] <= map_first;
      row_commit_q[0] <= map_commit;
      row_field_q[0] <= map_field;
      row_page_q[1] <= row_page_q[0];
      row_first_q[1] <= row_first_q[0];
      row_commit_q[1] <= row_commit_q[0];
      row_field_q[1] <= row_field_q[0];
      row_live_q <= row_field_q[0] < SLOT_BITS'(NUM_SLOTS);
    end
  end

  // Flag lookup address, slot order
  logic                 lookup_page_q;
  logic [SLOT_BITS-1:0] lookup_slot_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      lookup_page_q <= 1'b0;
      lookup_slot_q <= '0;
    end else begin
      lookup_page_q <= read_tap[SLOT_BITS];
      lookup_slot_q <= read_tap[SLOT_BITS-1:0];
    end
  end

  // Macro, with its own request registers
  logic [WORD_BITS-1:0] macro_word;

  orewa_tsi_ram u_ram (
    .clk_sys(clk_sys),
    .clk_div2(clk_div2),
    .rst_n(rst_q),
    .sys_phase(sys_phase),
    .test_mode(test_mode),
    .read_addr({lookup_page_q, lookup_slot_q}),
    .read_enable(1'b1),
    .write_addr({row_page_q[1], row_field_q[1]}),
    .write_enable(row_live_q),
    .write_data(write_word),
    .read_data(macro_word)
  );

  // Side flags and written bits
  logic [LANES:0] flags [2][NUM_SLOTS];
  logic           written [2][NUM_SLOTS];

  always_ff @(posedge clk_div2) begin
    if (row_live_q) begin
      flags[row_page_q[1]][row_field_q[1]] <= {write_lanes, write_fail};
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (row_live_q && row_field_q[1] == SLOT_BITS'(s)) begin
        written[row_page_q[1]][s] <= 1'b1;
      end else if (row_first_q[1]) begin
        written[row_page_q[1]][s] <= 1'b0;
      end
    end
  end

  // Page state: swept since reset, and sweep begun under a new map
  logic [1:0] page_valid;
  logic [1:0] page_commit;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      page_valid <= '0;
      page_commit <= '0;
    end else if (row_first_q[1]) begin
      page_valid[row_page_q[1]] <= 1'b1;
      page_commit[row_page_q[1]] <= row_commit_q[1];
    end
  end

  // Lookup stage, both pages at once so that the page bit only picks
  // between two registers in the next stage
  logic [1:0]           found_written_q;
  logic [LANES:0]       found_flags_q [2];
  logic [1:0]           found_valid_q;
  logic [1:0]           found_commit_q;
  logic                 found_page_q;
  logic                 found_first_q;
  logic [SLOT_BITS-1:0] found_slot_q;

  always_ff @(posedge clk_div2) begin
    for (int g = 0; g < 2; g++) begin
      found_written_q[g] <= written[g][lookup_slot_q];
      found_flags_q[g] <= flags[g][lookup_slot_q];
    end
    found_valid_q <= page_valid;
    found_commit_q <= page_commit;
    found_page_q <= lookup_page_q;
    found_first_q <= lookup_slot_q == '0;
    found_slot_q <= lookup_slot_q;
  end

  // Read data with its flags; an unwritten row carries no lane or fail bit
  logic                 row_written;
  logic [WORD_BITS-1:0] read_word_q;
  logic [LANES:0]       read_flags_q;
  logic                 read_written_q;
  logic [SLOT_BITS-1:0] read_slot_d;
  logic                 read_commit_q;

  assign row_written = found_written_q[found_page_q] & found_valid_q[found_page_q];

  always_ff @(posedge clk_div2) begin
    read_word_q <= macro_word;
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      read_flags_q <= '0;
      read_written_q <= 1'b0;
      read_slot_d <= '0;
      read_commit_q <= 1'b0;
    end else begin
      read_flags_q <= row_written ? found_flags_q[found_page_q] : '0;
      read_written_q <= row_written;
      read_slot_d <= found_slot_q;
      read_commit_q <= found_first_q & found_valid_q[found_page_q] & found_commit_q[found_page_q];
    end
  end

  assign read_word = read_word_q;
  assign read_lanes = read_flags_q[LANES:1];
  assign read_fail = read_flags_q[0];
  assign read_written = read_written_q;
  assign read_slot = read_slot_d;
  assign read_commit = read_commit_q;

endmodule
