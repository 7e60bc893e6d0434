// Ingress write side on rx_clk.
// We register the framer's words, check the slot sequence and write every
// framed word into the ring in arrival order. The Gray write count moves on
// the edge that writes the word, two cycles behind the fail level, and the
// count of the first framed slot-0 word is held for the read side with a
// toggle that tells it to load.
module orewa_rx_write
  import orewa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rx_rst_n,
  input  logic                      core_rst_n,

  input  logic [LANE_BITS-1:0]      rx_data,
  input  logic [SLOT_BITS-1:0]      rx_slot,
  input  logic                      rx_frame,
  input  logic                      rx_fail,

  output logic                      ring_wen,
  output logic [RING_ADDR_BITS-1:0] ring_waddr,
  output logic [LANE_BITS-1:0]      ring_wdata,

  output logic [COUNT_BITS-1:0]     write_count_gray,
  output logic                      restart_level,
  output logic                      fail_level,
  output logic                      slot0_toggle,
  output logic [COUNT_BITS-1:0]     slot0_count,
  output logic [15:0]               seq_error_count
);

  // The fail level stays high for this many words after the last failed one
  localparam int FAIL_HOLD_WORDS = 128;

  // Two captures of the slot-0 count are at least this many cycles apart, so
  // the held count is stable long after its toggle reaches the read side.
  localparam int CAPTURE_SPACING = 16;

  logic                      framing_rst_q;
  logic                      core_rst_q;
  logic                      hold_rst_q;

  logic [LANE_BITS-1:0]      data_q;
  logic [SLOT_BITS-1:0]      slot_q;
  logic                      frame_q;
  logic                      fail_q;

  logic                      wen_stage;
  logic [RING_ADDR_BITS-1:0] waddr_stage;
  logic [LANE_BITS-1:0]      wdata_stage;

  logic                      framed;
  logic [SLOT_BITS-1:0]      expected_slot;
  logic [COUNT_BITS-1:0]     write_count;
  logic [COUNT_BITS-1:0]     count_gray_stage;
  logic [7:0]                fail_hold;
  logic [3:0]                capture_wait;
  logic                      toggle_request;
  logic [15:0]               seq_errors;

  logic                      slot_is_zero;
  logic                      acquire;
  logic                      sequence_error;
  logic                      write_word;
  logic                      word_failed;
  logic [SLOT_BITS-1:0]      next_slot;

  // Reset registers, one copy for the count and one for the held data
  always_ff @(posedge clk) begin
    framing_rst_q <= rx_rst_n & core_rst_n;
    core_rst_q <= core_rst_n;
    hold_rst_q <= core_rst_n;
  end

  // Input registers
  always_ff @(posedge clk) begin
    data_q <= rx_data;
    slot_q <= rx_slot;
    frame_q <= rx_frame;
    fail_q <= rx_fail;
  end

  // Slot sequence check
  assign slot_is_zero = (slot_q == '0);
  assign acquire = !framed && frame_q && slot_is_zero && (capture_wait == '0);
  assign sequence_error = framed && ((slot_q != expected_slot) || (frame_q && !slot_is_zero));
  assign write_word = acquire || (framed && !sequence_error);
  assign word_failed = fail_q || !write_word;
  assign next_slot = (slot_q == SLOT_BITS'(NUM_SLOTS - 1)) ? '0 : slot_q + 1'b1;

  // Framing, cleared by either reset
  always_ff @(posedge clk) begin
    if (!framing_rst_q) begin
      framed <= 1'b0;
      restart_level <= 1'b1;
    end else begin
      framed <= write_word;
      restart_level <= !write_word;
    end
  end

  always_ff @(posedge clk) begin
    expected_slot <= next_slot;
  end

  // Ring write, two stages so that the macro writes on the Gray count edge
  always_ff @(posedge clk) begin
    if (!framing_rst_q) begin
      wen_stage <= 1'b0;
      ring_wen <= 1'b0;
    end else begin
      wen_stage <= write_word;
      ring_wen <= wen_stage;
    end
  end

  always_ff @(posedge clk) begin
    waddr_stage <= write_count[RING_ADDR_BITS-1:0];
    wdata_stage <= data_q;
    ring_waddr <= waddr_stage;
    ring_wdata <= wdata_stage;
  end

  // Write count, cleared only by the core reset. The Gray register changes
  // two cycles after the fail level that covers the same word, on the edge
  // at which the macro writes that word.
  always_ff @(posedge clk) begin
    if (!core_rst_q) begin
      write_count <= '0;
      count_gray_stage <= '0;
      write_count_gray <= '0;
    end else begin
      write_count <= write_count + COUNT_BITS'(write_word);
      count_gray_stage <= write_count ^ (write_count >> 1);
      write_count_gray <= count_gray_stage;
    end
  end

  // Fail level
  always_ff @(posedge clk) begin
    if (!framing_rst_q) begin
      fail_level <= 1'b1;
    end else begin
      fail_level <= word_failed || (fail_hold != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!framing_rst_q) begin
      fail_hold <= 8'(FAIL_HOLD_WORDS);
    end else begin
      if (word_failed) begin
        fail_hold <= 8'(FAIL_HOLD_WORDS);
      end else if (fail_hold != '0) begin
        fail_hold <= fail_hold - 1'b1;
      end
    end
  end

  // Sequence errors, a wrapping count that the read side accumulates. It is
  // as wide as SEQ_ERRORS, because any number of errors can come before the
  // read side aligns again.
  always_ff @(posedge clk) begin
    if (!hold_rst_q) begin
      seq_errors <= '0;
    end else if (sequence_error) begin
      seq_errors <= seq_errors + 1'b1;
    end
  end

  // Slot-0 count and sequence errors, held for the read side. The error
  // count is copied at each capture, so it reaches the read side at the
  // re-alignment that follows every error.
  always_ff @(posedge clk) begin
    if (!hold_rst_q) begin
      seq_error_count <= '0;
      slot0_count <= '0;
      capture_wait <= '0;
      toggle_request <= 1'b0;
      slot0_toggle <= 1'b0;
    end else begin
      if (acquire) begin
        slot0_count <= write_count;
        seq_error_count <= seq_errors;
        capture_wait <= 4'(CAPTURE_SPACING - 1);
      end else if (capture_wait != '0) begin
        capture_wait <= capture_wait - 1'b1;
      end
      toggle_request <= acquire;
      slot0_toggle <= slot0_toggle ^ toggle_request;
    end
  end

endmodule
