// Ingress time-slot interchange I_p
//
// Slot words are written in slot order and read in map order, one of each per
// div2 cycle, through two pages of 80 rows that alternate every slot cycle.
// The lane-valid and source-failed bits of each row sit in a flop array beside
// the macro. A row that the page's latest write sweep did not reach, or a read
// address of 80 to 127, gives an empty word.
module orewa_tsi_ingress
  import orewa_pkg::*;
(
  input  logic                 clk_sys,
  input  logic                 clk_div2,
  input  logic                 rst_div2_n,
  input  logic                 sys_phase,
  input  logic                 test_mode,
  input  logic [SLOT_BITS:0]   write_tap,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [LANES-1:0]     write_lanes,
  input  logic                 write_fail,
  input  logic                 read_page,
  input  logic [SLOT_BITS-1:0] read_field,
  output logic [WORD_BITS-1:0] read_word,
  output logic [LANES-1:0]     read_lanes,
  output logic                 read_fail
);

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  // Write request for the side flags, slot order
  logic                 tap_page;
  logic [SLOT_BITS-1:0] tap_slot;
  logic                 write_enable_q;
  logic                 write_page_q;
  logic [SLOT_BITS-1:0] write_slot_q;
  logic [LANES-1:0]     write_lanes_q;
  logic                 write_fail_q;

  assign tap_page = write_tap[SLOT_BITS];
  assign tap_slot = write_tap[SLOT_BITS-1:0];

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      write_enable_q <= 1'b0;
      write_page_q <= 1'b0;
      write_slot_q <= '0;
    end else begin
      write_enable_q <= 1'b1;
      write_page_q <= tap_page;
      write_slot_q <= tap_slot;
    end
  end

  always_ff @(posedge clk_div2) begin
    write_lanes_q <= write_lanes;
    write_fail_q <= write_fail;
  end

  // Rows written by each page's latest sweep, counted from slot 0. A slot
  // cycle that mframe_pulse cuts short leaves the rows above its last slot
  // with words of two slot cycles before, which were read out already, so
  // those rows must read as empty.
  logic [SLOT_BITS-1:0] filled [2];

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      filled[0] <= '0;
      filled[1] <= '0;
    end else if (tap_slot == '0) begin
      filled[tap_page] <= SLOT_BITS'(1);
    end else if (filled[tap_page] == tap_slot) begin
      filled[tap_page] <= tap_slot + 1'b1;
    end
  end

  // Read request, map order
  logic                 read_live;
  logic                 read_live_q;
  logic                 read_page_q;
  logic [SLOT_BITS-1:0] read_field_q;

  assign read_live = read_field < filled[read_page];

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      read_live_q <= 1'b0;
      read_page_q <= 1'b0;
      read_field_q <= '0;
    end else begin
      read_live_q <= read_live;
      read_page_q <= read_page;
      read_field_q <= read_field;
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
    .read_addr({read_page, read_field}),
    .read_enable(read_live),
    .write_addr(write_tap),
    .write_enable(1'b1),
    .write_data(write_word),
    .read_data(macro_word)
  );

  // Side flags: lane valids and source failed
  logic [LANES:0] flags [2][NUM_SLOTS];

  always_ff @(posedge clk_div2) begin
    if (write_enable_q) begin
      flags[write_page_q][write_slot_q] <= {write_lanes_q, write_fail_q};
    end
  end

  // Read data, emptied for a row that reads nothing
  logic [WORD_BITS-1:0] read_word_q;
  logic [LANES:0]       read_flags_q;

  always_ff @(posedge clk_div2) begin
    read_word_q <= read_live_q ? macro_word : '0;
    read_flags_q <= read_live_q ? flags[read_page_q][read_field_q] : '0;
  end

  assign read_word = read_word_q;
  assign read_lanes = read_flags_q[LANES:1];
  assign read_fail = read_flags_q[0];

endmodule
