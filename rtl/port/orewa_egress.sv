// Egress: service masks, AIS insertion and the div2 to div4 gearbox.
// A slot out of service, unwritten or with a failed source leaves as AIS,
// all ones in the payload with lanes from the pacer. Slot 2k is held for one
// div2 cycle and leaves with slot 2k+1 on the next div4 edge.
module orewa_egress
  import orewa_pkg::*;
(
  input  logic                 clk_div2,
  input  logic                 clk_div4,
  input  logic                 div2_rst_n,
  input  logic                 div4_rst_n,
  input  logic                 test_mode,

  input  logic                 ctl_commit,
  input  logic [WORD_BITS-1:0] egr_data,
  input  logic [LANES-1:0]     egr_valid,
  input  logic                 egr_fail,
  input  logic                 egr_written,
  input  logic [SLOT_BITS-1:0] egr_slot,

  input  logic [2:0]           mask_write,
  input  logic [31:0]          mask_wdata,
  output logic [NUM_SLOTS-1:0] shadow_mask,
  output logic [NUM_SLOTS-1:0] active_mask,

  output logic [TX_BITS-1:0]   tx_data,
  output logic [PAIR_BITS-1:0] tx_pair,
  output logic [2*LANES-1:0]   tx_valid
);

  localparam int MASK_WORDS = 3;
  localparam int MASK_SPAN = 1 << SLOT_BITS;

  logic                 div2_rst_q;
  logic                 div4_rst_q;

  logic [WORD_BITS-1:0] data_e0;
  logic [LANES-1:0]     valid_e0;
  logic                 fail_e0;
  logic                 written_e0;
  logic [SLOT_BITS-1:0] slot_e0;
  logic                 commit_e0;

  logic [MASK_WORDS-1:0] shadow_clock;
  logic                 active_clock;
  logic [MASK_SPAN-1:0] shadow_span;
  logic [MASK_SPAN-1:0] active_span;
  logic                 in_service;
  logic                 ais;
  logic                 two_lanes;

  logic [WORD_BITS-1:0] data_e1;
  logic [LANES-1:0]     valid_e1;
  logic [SLOT_BITS-1:0] slot_e1;

  logic [WORD_BITS-1:0] hold_data;
  logic [LANES-1:0]     hold_valid;
  logic [PAIR_BITS-1:0] hold_pair;
  logic                 hold_clock;
  logic                 pair_ok;

  always_ff @(posedge clk_div2) begin
    div2_rst_q <= div2_rst_n;
  end

  always_ff @(posedge clk_div4) begin
    div4_rst_q <= div4_rst_n;
  end

  // Input registers
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_e0 <= '0;
      fail_e0 <= 1'b0;
      written_e0 <= 1'b0;
      slot_e0 <= '0;
      commit_e0 <= 1'b0;
    end else begin
      valid_e0 <= egr_valid;
      fail_e0 <= egr_fail;
      written_e0 <= egr_written;
      slot_e0 <= egr_slot;
      commit_e0 <= ctl_commit;
    end
    data_e0 <= egr_data;
  end

  // Service masks. A commit copies the shadow as it stood before a write in
  // the same cycle. Each shadow word and the active mask are clocked only
  // when written, committed or reset.
  for (genvar word = 0; word < MASK_WORDS; word++) begin : g_shadow
    localparam int LOW = word * 32;
    localparam int WIDTH = (NUM_SLOTS - LOW < 32) ? NUM_SLOTS - LOW : 32;

    logic [WIDTH-1:0] mask_word;

    orewa_clock_gate u_gate (
      .clk_in(clk_div2),
      .enable(!div2_rst_q || mask_write[word]),
      .test_enable(test_mode),
      .clk_out(shadow_clock[word])
    );

    shadow_clock_rises_on_write : assert property (
      @(posedge shadow_clock[word]) disable iff (test_mode)
        !div2_rst_q || mask_write[word] || $isunknown({div2_rst_q, mask_write[word]})
    );

    // In shift each gate passes every high phase
    shadow_clock_open_in_shift : assert property (
      @(negedge clk_div2) (test_mode && $past(test_mode)) |-> shadow_clock[word]
    );

    always_ff @(posedge shadow_clock[word]) begin
      mask_word <= div2_rst_q ? mask_wdata[WIDTH-1:0] : '0;
    end

    assign shadow_mask[LOW+:WIDTH] = mask_word;
  end

  orewa_clock_gate u_active_gate (
    .clk_in(clk_div2),
    .enable(!div2_rst_q || commit_e0),
    .test_enable(test_mode),
    .clk_out(active_clock)
  );

  active_clock_rises_on_commit : assert property (
    @(posedge active_clock) disable iff (test_mode)
      !div2_rst_q || commit_e0 || $isunknown({div2_rst_q, commit_e0})
  );

  active_clock_open_in_shift : assert property (
    @(negedge clk_div2) (test_mode && $past(test_mode)) |-> active_clock
  );

  always_ff @(posedge active_clock) begin
    active_mask <= div2_rst_q ? shadow_mask : '0;
  end

  // AIS decision, the committing word already under the new mask
  assign shadow_span = MASK_SPAN'(shadow_mask);
  assign active_span = MASK_SPAN'(active_mask);
  assign in_service = commit_e0 ? shadow_span[slot_e0] : active_span[slot_e0];
  assign ais = !in_service || !written_e0 || fail_e0;

  orewa_ais_pacer u_pacer (
    .clk(clk_div2),
    .rst_n(div2_rst_q),
    .slot(slot_e0),
    .two_lanes(two_lanes)
  );

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_e1 <= '0;
      slot_e1 <= '0;
    end else begin
      valid_e1 <= ais ? {two_lanes, 1'b1} : valid_e0;
      slot_e1 <= slot_e0;
    end
    data_e1 <= ais ? '1 : data_e0;
  end

  // Even slot held for its pair, the data on a clock that rises only at
  // even slots
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      hold_valid <= '0;
      hold_pair <= '0;
    end else if (!slot_e1[0]) begin
      hold_valid <= valid_e1;
      hold_pair <= slot_e1[SLOT_BITS-1:1];
    end
  end

  orewa_clock_gate u_hold_gate (
    .clk_in(clk_div2),
    .enable(!slot_e1[0]),
    .test_enable(test_mode),
    .clk_out(hold_clock)
  );

  hold_clock_rises_on_even_slot : assert property (
    @(posedge hold_clock) disable iff (test_mode) (slot_e1[0] == 1'b0) || $isunknown(slot_e1[0])
  );

  hold_clock_open_in_shift : assert property (
    @(negedge clk_div2) (test_mode && $past(test_mode)) |-> hold_clock
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= data_e1;
  end

  // Output registers on div4
  assign pair_ok = slot_e1[0] && (hold_pair == slot_e1[SLOT_BITS-1:1]);

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_q) begin
      tx_valid <= '0;
      tx_pair <= '0;
    end else begin
      tx_valid <= pair_ok ? {valid_e1, hold_valid} : '0;
      tx_pair <= slot_e1[SLOT_BITS-1:1];
    end
    tx_data <= {data_e1, hold_data};
  end

endmodule
