// Egress time-slot interchange E_q
//
// Crossbar words are written in map order and read in slot order towards
// partition q, through two pages of 80 rows that alternate every slot cycle.
// Beside the lane-valid and source-failed bits, each row keeps a written bit,
// which the first write of a sweep clears for the whole page. Each page also
// remembers whether its sweep began under a new map, and hands that on with
// slot 0 when the page is read, which becomes ctl_commit.
module orewa_tsi_egress
  import orewa_pkg::*;
(
  input  logic                 clk_sys,
  input  logic                 clk_div2,
  input  logic                 rst_div2_n,
  input  logic                 sys_phase,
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

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      for (int i = 0; i < 2; i++) begin
        row_page_q[i] <= 1'b0;
        row_first_q[i] <= 1'b0;
        row_commit_q[i] <= 1'b0;
        row_field_q[i] <= SLOT_BITS'(MAP_NO_WRITE);
      end
    end else begin
      row_page_q[0] <= map_page;
      row_first_q[0] <= map_first;
      row_commit_q[0] <= map_commit;
      row_field_q[0] <= map_field;
      row_page_q[1] <= row_page_q[0];
      row_first_q[1] <= row_first_q[0];
      row_commit_q[1] <= row_commit_q[0];
      row_field_q[1] <= row_field_q[0];
    end
  end

  // Write request, map order
  logic                 write_live_q;
  logic                 write_first_q;
  logic                 write_commit_q;
  logic                 write_page_q;
  logic [SLOT_BITS-1:0] write_slot_q;
  logic [WORD_BITS-1:0] write_word_q;
  logic [LANES-1:0]     write_lanes_q;
  logic                 write_fail_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      write_live_q <= 1'b0;
      write_first_q <= 1'b0;
      write_commit_q <= 1'b0;
      write_page_q <= 1'b0;
      write_slot_q <= '0;
    end else begin
      write_live_q <= row_field_q[1] < SLOT_BITS'(NUM_SLOTS);
      write_first_q <= row_first_q[1];
      write_commit_q <= row_commit_q[1];
      write_page_q <= row_page_q[1];
      write_slot_q <= row_field_q[1];
    end
  end

  always_ff @(posedge clk_div2) begin
    write_word_q <= write_word;
    write_lanes_q <= write_lanes;
    write_fail_q <= write_fail;
  end

  // Read request, slot order
  logic                 read_page_q;
  logic [SLOT_BITS-1:0] read_slot_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      read_page_q <= 1'b0;
      read_slot_q <= '0;
    end else begin
      read_page_q <= read_tap[SLOT_BITS];
      read_slot_q <= read_tap[SLOT_BITS-1:0];
    end
  end

  // Macro
  logic [WORD_BITS-1:0] macro_word;

  orewa_tsi_ram u_ram (
    .clk_sys(clk_sys),
    .sys_phase(sys_phase),
    .read_addr({read_page_q, read_slot_q}),
    .read_enable(rst_q),
    .write_addr({write_page_q, write_slot_q}),
    .write_enable(write_live_q),
    .write_data(write_word_q),
    .read_data(macro_word)
  );

  // Side flags and written bits
  logic [LANES:0] flags [2][NUM_SLOTS];
  logic           written [2][NUM_SLOTS];

  always_ff @(posedge clk_div2) begin
    if (write_live_q) begin
      flags[write_page_q][write_slot_q] <= {write_lanes_q, write_fail_q};
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (write_live_q && write_slot_q == SLOT_BITS'(s)) begin
        written[write_page_q][s] <= 1'b1;
      end else if (write_first_q) begin
        written[write_page_q][s] <= 1'b0;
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
    end else if (write_first_q) begin
      page_valid[write_page_q] <= 1'b1;
      page_commit[write_page_q] <= write_commit_q;
    end
  end

  // Read data with its flags; an unwritten row carries no lane or fail bit
  logic                 row_written;
  logic [LANES:0]       row_flags;
  logic [WORD_BITS-1:0] read_word_q;
  logic [LANES:0]       read_flags_q;
  logic                 read_written_q;
  logic [SLOT_BITS-1:0] read_slot_d;
  logic                 read_commit_q;

  assign row_written = written[read_page_q][read_slot_q] & page_valid[read_page_q];
  assign row_flags = flags[read_page_q][read_slot_q];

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
      read_flags_q <= row_written ? row_flags : '0;
      read_written_q <= row_written;
      read_slot_d <= read_slot_q;
      read_commit_q <= read_slot_q == '0 && page_valid[read_page_q] && page_commit[read_page_q];
    end
  end

  assign read_word = read_word_q;
  assign read_lanes = read_flags_q[LANES:1];
  assign read_fail = read_flags_q[0];
  assign read_written = read_written_q;
  assign read_slot = read_slot_d;
  assign read_commit = read_commit_q;

endmodule
