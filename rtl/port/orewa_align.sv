// Alignment read side: presents slot n on ing_* ING_LATENCY div2 cycles after
// ctl_slot = n, so every port gives the same slot in the same cycle.
// Each context holds the write count of its slot's oldest unread word, less
// the slot number, so that one broadcast value aligns all of them. A visit
// looks up its context, compares it with the synchronized write count, and
// reads up to two words; words the writer has lapped are skipped and counted,
// never delivered. Every div2 cycle holds exactly two ring reads.
// With 40 contexts two slots use one context: the even slot decides for both
// and the odd slot in the next cycle repeats that decision one word later.
module orewa_align
  import orewa_pkg::*;
#(
  parameter int NUM_CONTEXTS = ALIGN_CONTEXTS
) (
  input  logic                                 clk_sys,
  input  logic                                 clk_div2,
  input  logic                                 sys_rst_n,
  input  logic                                 div2_rst_n,
  input  logic                                 test_mode,

  input  logic [SLOT_BITS-1:0]                 ctl_slot,

  input  logic [COUNT_BITS-1:0]                write_count_gray,
  input  logic                                 restart_level,
  input  logic                                 fail_level,
  input  logic                                 slot0_toggle,
  input  logic [COUNT_BITS-1:0]                slot0_count,
  input  logic [15:0]                          seq_error_count,

  output logic [1:0]                           ring_ren,
  output logic [1:0][RING_ADDR_BITS-1:0]       ring_raddr,
  input  logic [LANE_BITS-1:0]                 ring_rdata,

  output logic [WORD_BITS-1:0]                 ing_data,
  output logic [LANES-1:0]                     ing_valid,
  output logic                                 ing_fail,
  output logic                                 ing_port_fail,

  output logic                                 aligned,
  output logic [15:0]                          dropped_count,
  output logic [15:0]                          seq_errors,
  output logic [15:0]                          realign_count
);

  localparam bit PAIRED = (NUM_CONTEXTS == NUM_SLOTS / 2);
  localparam int INDEX_BITS = PAIRED ? SLOT_BITS - 1 : SLOT_BITS;
  localparam int PHASE_BITS = COUNT_BITS + 1;
  localparam int CANDIDATES = 6;
  localparam logic [PHASE_BITS-1:0] SLOT_STRIDE = PHASE_BITS'(NUM_SLOTS);

  // A word is still intact when the decoded write count is at most this far
  // past it, since up to six more words are written before its read. With
  // paired contexts the odd slot reads one cycle later, so the limit, taken
  // on the odd word, is two lower.
  localparam int LAP_LIMIT = PAIRED ? 119 : 121;

  // Phases up to this far ahead of the write count are not yet written
  localparam int FUTURE_LIMIT = (1 << PHASE_BITS) - 96;

  // Reset registers
  logic                          sys_rst_q;
  logic                          div2_rst_q;

  // Crossing from the write side
  logic [COUNT_BITS-1:0]         gray_sync;
  logic                          restart_sync;
  logic                          fail_sync;
  logic                          toggle_sync;
  logic [COUNT_BITS-1:0]         count_binary;
  logic [COUNT_BITS-1:0]         write_count_q;
  logic                          write_count_epoch;
  logic [PHASE_BITS-1:0]         write_count_ext;
  logic                          restart_q;
  logic                          toggle_q;
  logic                          toggle_seen;
  logic                          load_event;
  logic [1:0]                    load_pipe;
  logic [COUNT_BITS-1:0]         slot0_count_q;
  logic [COUNT_BITS-1:0]         slot0_offset;
  logic [PHASE_BITS-1:0]         align_base;
  logic [15:0]                   seq_error_held;
  logic [15:0]                   seq_error_seen;
  logic [15:0]                   seq_error_delta;
  logic [16:0]                   seq_error_sum;

  // Contexts
  logic [PHASE_BITS-1:0]         context_base [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0]       context_clock;

  // Visit pipeline
  logic [SLOT_BITS-1:0]          slot_s0;
  logic [INDEX_BITS-1:0]         index_s0;
  logic                          reads_context;
  logic                          drop_s1;
  logic                          drop_s2;
  logic                          drop_s3;
  logic [PHASE_BITS-1:0]         context_lookup;
  logic                          valid_s1;
  logic [SLOT_BITS-1:0]          slot_s1;
  logic [INDEX_BITS-1:0]         index_s1;
  logic [PHASE_BITS-1:0]         context_s1;
  logic [PHASE_BITS-1:0]         phase_s1;
  logic                          valid_s2;
  logic [SLOT_BITS-1:0]          slot_s2;
  logic [INDEX_BITS-1:0]         index_s2;
  logic [PHASE_BITS-1:0]         base_s2;
  logic [PHASE_BITS-1:0]         compare_s2;
  logic [RING_ADDR_BITS-1:0]     candidate_s2 [CANDIDATES];
  logic                          keep_s2;
  logic                          valid_s3;
  logic                          writeback_s3;
  logic [INDEX_BITS-1:0]         index_s3;
  logic [PHASE_BITS-1:0]         base_s3;
  logic [2:0]                    advance_s3;
  logic [2:0]                    skipped_s3;
  logic                          first_valid_s3;
  logic                          second_valid_s3;
  logic [RING_ADDR_BITS-1:0]     first_addr_s3;
  logic [RING_ADDR_BITS-1:0]     second_addr_s3;
  logic                          fail_s3;
  logic                          keep_s3;
  logic [LANES-1:0]              lane_valid_s4;
  logic                          fail_s4;
  logic [LANES-1:0]              lane_valid_s5;
  logic                          fail_s5;

  // Decision
  logic [PHASE_BITS-1:0]         waiting;
  logic                          not_written;
  logic [3:0]                    lapped;
  logic [4:0]                    second_ready;
  logic [2:0]                    skip;
  logic [2:0]                    skip_now;
  logic [1:0]                    count_now;
  logic                          odd_visit;
  logic                          pair_hit;
  logic                          pair_valid;
  logic [SLOT_BITS-2:0]          pair_slot;
  logic [2:0]                    pair_skip;
  logic [1:0]                    pair_count;
  logic [PHASE_BITS-1:0]         next_base;
  logic [16:0]                   dropped_sum;

  // Ring read
  logic                          read_toggle;
  logic                          toggle_sample;
  logic                          first_half;
  logic                          after_first;
  logic                          read_slot;
  logic [1:0]                    read_enable;
  logic [LANE_BITS-1:0]          lane0_capture;
  logic [LANE_BITS-1:0]          lane1_capture;
  logic [LANE_BITS-1:0]          lane0_hold;
  logic [LANE_BITS-1:0]          lane1_hold;

  // Gated div2 clocks of the status registers
  logic                          error_clock;
  logic                          realign_clock;

  always_ff @(posedge clk_sys) begin
    sys_rst_q <= sys_rst_n;
  end

  always_ff @(posedge clk_div2) begin
    div2_rst_q <= div2_rst_n;
  end

  // Synchronizers
  orewa_sync2 #(
    .WIDTH(COUNT_BITS)
  ) u_count_sync (
    .clk(clk_sys),
    .async_in(write_count_gray),
    .sync_out(gray_sync)
  );

  orewa_sync2 #(
    .WIDTH(3)
  ) u_level_sync (
    .clk(clk_sys),
    .async_in({restart_level, fail_level, slot0_toggle}),
    .sync_out({restart_sync, fail_sync, toggle_sync})
  );

  // Write count, decoded and extended by one lap bit
  always_comb begin
    count_binary[COUNT_BITS-1] = gray_sync[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      count_binary[i] = count_binary[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk_div2) begin
    write_count_q <= count_binary;
    if (!div2_rst_q) begin
      write_count_epoch <= 1'b0;
    end else begin
      write_count_epoch <= write_count_epoch ^ (write_count_q[COUNT_BITS-1] & !count_binary[COUNT_BITS-1]);
    end
  end

  assign write_count_ext = {write_count_epoch, write_count_q};

  // Levels on div2
  always_ff @(posedge clk_div2) begin
    restart_q <= restart_sync;
    toggle_q <= toggle_sync;
    toggle_seen <= toggle_q;
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      ing_port_fail <= 1'b1;
    end else begin
      ing_port_fail <= fail_sync;
    end
  end

  // Alignment. The toggle is launched one rx_clk cycle after the restart
  // level falls, so a toggle seen while restart is high belongs to a capture
  // that a newer loss of framing has already made void.
  assign load_event = (toggle_q ^ toggle_seen) && !restart_q;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      load_pipe <= '0;
      aligned <= 1'b0;
    end else begin
      load_pipe <= {load_pipe[0], load_event} & {2{!restart_q}};
      if (restart_q || load_event) begin
        aligned <= 1'b0;
      end else if (load_pipe[1]) begin
        aligned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (load_event) begin
      slot0_count_q <= slot0_count;
    end
  end

  // The held count can be a few words behind or ahead of the decoded count
  assign slot0_offset = write_count_q - slot0_count_q;

  always_ff @(posedge clk_div2) begin
    align_base <= write_count_ext - {slot0_offset[COUNT_BITS-1], slot0_offset};
  end

  // Status counters. The write side's error count wraps at 65,536, and every
  // alignment adds the errors since the one before. The count crosses like
  // the slot-0 count: held under the synchronized toggle alone, then summed
  // one cycle later.
  always_ff @(posedge clk_div2) begin
    if (load_event) begin
      seq_error_held <= seq_error_count;
    end
  end

  assign seq_error_delta = seq_error_held - seq_error_seen;
  assign seq_error_sum = {1'b0, seq_errors} + 17'(seq_error_delta);

  // The error registers load once after each alignment, and the realign
  // count at each alignment until it saturates
  orewa_clock_gate u_error_gate (
    .clk_in(clk_div2),
    .enable(!div2_rst_q || load_pipe[0]),
    .test_enable(test_mode),
    .clk_out(error_clock)
  );

  error_clock_rises_on_load : assert property (
    @(posedge error_clock) disable iff (test_mode)
      !div2_rst_q || load_pipe[0] || $isunknown({div2_rst_q, load_pipe[0]})
  );

  // In shift each gate passes every high phase
  error_clock_open_in_shift : assert property (
    @(negedge clk_div2) (test_mode && $past(test_mode)) |-> error_clock
  );

  always_ff @(posedge error_clock) begin
    if (!div2_rst_q) begin
      seq_errors <= '0;
      seq_error_seen <= '0;
    end else begin
      seq_errors <= seq_error_sum[16] ? '1 : seq_error_sum[15:0];
      seq_error_seen <= seq_error_held;
    end
  end

  orewa_clock_gate u_realign_gate (
    .clk_in(clk_div2),
    .enable(!div2_rst_q || (load_event && realign_count != '1)),
    .test_enable(test_mode),
    .clk_out(realign_clock)
  );

  realign_clock_rises_on_count : assert property (
    @(posedge realign_clock) disable iff (test_mode)
      !div2_rst_q || (load_event && !(&realign_count)) || $isunknown({div2_rst_q, load_event, realign_count})
  );

  realign_clock_open_in_shift : assert property (
    @(negedge clk_div2) (test_mode && $past(test_mode)) |-> realign_clock
  );

  always_ff @(posedge realign_clock) begin
    if (!div2_rst_q) begin
      realign_count <= '0;
    end else begin
      realign_count <= realign_count + 1'b1;
    end
  end

  // Stage 0: slot request
  always_ff @(posedge clk_div2) begin
    slot_s0 <= ctl_slot;
    index_s0 <= INDEX_BITS'(ctl_slot >> PAIRED);
  end

  // A context is written back three div2 cycles after its lookup. When
  // ctl_slot jumps (a moved multiframe) a slot can come back before that, so
  // the visits in flight on the same context are dropped. The new visit then
  // reads the context they left untouched, and no word is delivered twice.
  // An odd slot of a context pair reads no context and drops nothing.
  assign reads_context = (slot_s0 < SLOT_BITS'(NUM_SLOTS)) && !(PAIRED && slot_s0[0]);
  assign drop_s1 = reads_context && (index_s1 == index_s0);
  assign drop_s2 = reads_context && (index_s2 == index_s0);
  assign drop_s3 = reads_context && (index_s3 == index_s0);

  // Stage 1: context lookup, defined for every index
  always_comb begin
    context_lookup = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (index_s0 == INDEX_BITS'(c)) begin
        context_lookup = context_base[c];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= aligned && (slot_s0 < SLOT_BITS'(NUM_SLOTS));
    end
    slot_s1 <= slot_s0;
    index_s1 <= index_s0;
    context_s1 <= context_lookup;
  end

  // Stage 2: phase of the slot and ring addresses of its next words
  assign phase_s1 = context_s1 + PHASE_BITS'(slot_s1);

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1 && aligned && !drop_s1;
    end
    slot_s2 <= slot_s1;
    index_s2 <= index_s1;
    base_s2 <= context_s1;
    compare_s2 <= phase_s1 + PHASE_BITS'(PAIRED);
    for (int m = 0; m < CANDIDATES; m++) begin
      candidate_s2[m] <= phase_s1[RING_ADDR_BITS-1:0] + RING_ADDR_BITS'(m * NUM_SLOTS);
    end
  end

  // Stage 3: decision against the write count
  assign waiting = write_count_ext - compare_s2;
  assign not_written = (waiting == '0) || (waiting >= PHASE_BITS'(FUTURE_LIMIT));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lapped[i] = (waiting > PHASE_BITS'(LAP_LIMIT + i * NUM_SLOTS));
    end
    for (int i = 0; i < 5; i++) begin
      second_ready[i] = (waiting > PHASE_BITS'((i + 1) * NUM_SLOTS));
    end
  end

  always_comb begin
    skip = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (lapped[i]) begin
        skip = 3'(i + 1);
      end
    end
  end

  assign odd_visit = PAIRED && slot_s2[0];
  assign pair_hit = pair_valid && (pair_slot == slot_s2[SLOT_BITS-1:1]);

  always_comb begin
    if (odd_visit) begin
      skip_now = pair_hit ? pair_skip : 3'd0;
      count_now = pair_hit ? pair_count : 2'd0;
    end else if (not_written) begin
      skip_now = 3'd0;
      count_now = 2'd0;
    end else begin
      skip_now = skip;
      count_now = second_ready[skip] ? 2'd2 : 2'd1;
    end
  end

  assign keep_s2 = valid_s2 && aligned && !drop_s2;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_s3 <= 1'b0;
      writeback_s3 <= 1'b0;
      first_valid_s3 <= 1'b0;
      second_valid_s3 <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      valid_s3 <= keep_s2;
      writeback_s3 <= keep_s2 && !odd_visit;
      first_valid_s3 <= keep_s2 && (count_now != 2'd0);
      second_valid_s3 <= keep_s2 && (count_now == 2'd2);
      pair_valid <= PAIRED && keep_s2 && !slot_s2[0];
    end
    pair_slot <= slot_s2[SLOT_BITS-1:1];
    pair_skip <= skip_now;
    pair_count <= count_now;
    index_s3 <= index_s2;
    base_s3 <= base_s2;
    advance_s3 <= skip_now + 3'(count_now);
    skipped_s3 <= skip_now;
    first_addr_s3 <= candidate_s2[skip_now];
    second_addr_s3 <= candidate_s2[skip_now+3'd1];
    fail_s3 <= ing_port_fail;
  end

  // Stage 4: context update
  assign keep_s3 = valid_s3 && aligned && !drop_s3;
  assign next_base = base_s3 + PHASE_BITS'(advance_s3) * SLOT_STRIDE;
  assign dropped_sum = {1'b0, dropped_count} + 17'(skipped_s3);

  // Each context is clocked only at an alignment or at its own write-back
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    orewa_clock_gate u_gate (
      .clk_in(clk_div2),
      .enable(load_pipe[1] || (writeback_s3 && keep_s3 && (index_s3 == INDEX_BITS'(c)))),
      .test_enable(test_mode),
      .clk_out(context_clock[c])
    );

    context_clock_rises_on_update : assert property (
      @(posedge context_clock[c]) disable iff (test_mode)
        load_pipe[1] || (writeback_s3 && valid_s3 && aligned && !drop_s3 && (index_s3 == INDEX_BITS'(c)))
        || $isunknown({load_pipe[1], writeback_s3, valid_s3, aligned, drop_s3, index_s3})
    );

    context_clock_open_in_shift : assert property (
      @(negedge clk_div2) (test_mode && $past(test_mode)) |-> context_clock[c]
    );

    // A register of its own on each gated clock, so that the contexts do
    // not form one memory with forty write clocks
    logic [PHASE_BITS-1:0] base_q;

    always_ff @(posedge context_clock[c]) begin
      base_q <= load_pipe[1] ? align_base : next_base;
    end

    assign context_base[c] = base_q;
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      dropped_count <= '0;
    end else if (keep_s3) begin
      dropped_count <= dropped_sum[16] ? '1 : dropped_sum[15:0];
    end
  end

  // Stages 4 and 5: lane valids wait for the ring reads
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      lane_valid_s4 <= '0;
      lane_valid_s5 <= '0;
    end else begin
      lane_valid_s4 <= {second_valid_s3, first_valid_s3} & {LANES{keep_s3}};
      lane_valid_s5 <= lane_valid_s4 & {LANES{aligned}};
    end
    fail_s4 <= fail_s3;
    fail_s5 <= fail_s4;
  end

  // Ring read phase. The toggle moves at every div2 rising edge, so it
  // differs from its clk_sys sample exactly in the first clk_sys cycle of a
  // div2 cycle, however long a divider hold makes the second part.
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      read_toggle <= 1'b0;
    end else begin
      read_toggle <= !read_toggle;
    end
  end

  always_ff @(posedge clk_sys) begin
    toggle_sample <= read_toggle;
    after_first <= first_half;
  end

  assign first_half = read_toggle ^ toggle_sample;
  assign read_slot = first_half | after_first;

  // Ring reads. The first word of a visit is read at the edge that ends the
  // second clk_sys cycle of its decision cycle, the second word at the E1
  // edge after it. Any cycle that a hold adds reads nothing, so the first
  // word stays on the macro output until it is taken at that E1 edge.
  for (genvar copy = 0; copy < 2; copy++) begin : g_read_port
    always_ff @(posedge clk_sys) begin
      if (!sys_rst_q) begin
        read_enable[copy] <= 1'b0;
      end else begin
        read_enable[copy] <= first_half ? first_valid_s3 : second_valid_s3;
      end
      ring_raddr[copy] <= first_half ? first_addr_s3 : second_addr_s3;
    end

    assign ring_ren[copy] = read_enable[copy] & read_slot;
  end

  // Word capture. Registers read by div2 logic change only at E1, so that
  // simulation, where a div2 register sees the new value of a clk_sys
  // register updated at the same edge, agrees with silicon. The second word
  // is taken at the edge after its read, which can be E0, and moved on at E1.
  always_ff @(posedge clk_sys) begin
    if (first_half) begin
      lane0_capture <= ring_rdata;
      lane0_hold <= lane0_capture;
      lane1_hold <= lane1_capture;
    end
    if (after_first) begin
      lane1_capture <= ring_rdata;
    end
  end

  // Stage 6: slot word
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      ing_valid <= '0;
      ing_fail <= 1'b1;
    end else begin
      ing_valid <= lane_valid_s5 & {LANES{aligned}};
      ing_fail <= fail_s5;
    end
    ing_data <= {lane1_hold, lane0_hold};
  end

endmodule
