// Unit testbench of orewa_port
`timescale 1ps / 1fs

module orewa_port_unit_tb;
  import orewa_pkg::*;

  parameter int CONTEXTS = 80;

  localparam real SYS_HALF = 444.45;
  localparam real RX_NOMINAL = 1221.449;
  localparam int FAIL_GUARD = 150;
  localparam logic [7:0] INGRESS_MAGIC = 8'hC3;
  localparam logic [7:0] EGRESS_MAGIC = 8'h5A;

  // Clocks
  logic clk_sys = 1'b0;
  logic clk_div2;
  logic clk_div4;
  logic div2_flop = 1'b0;
  logic div4_flop = 1'b0;
  logic [1:0] divider_count = 2'd0;
  int   hold_cycles = 0;
  logic rx_clk = 1'b0;
  real  rx_half = RX_NOMINAL * (1.0 - 100.0e-6) / 2.0;

  // DUT ports
  logic                     ctl_rst_n = 1'b0;
  logic [SLOT_BITS-1:0]     ctl_slot = '0;
  logic                     ctl_commit = 1'b0;
  logic [WORD_BITS-1:0]     ing_data;
  logic [LANES-1:0]         ing_valid;
  logic                     ing_fail;
  logic                     ing_port_fail;
  logic [WORD_BITS-1:0]     egr_data = '0;
  logic [LANES-1:0]         egr_valid = '0;
  logic                     egr_fail = 1'b0;
  logic                     egr_written = 1'b0;
  logic [SLOT_BITS-1:0]     egr_slot = '0;
  logic                     cfg_valid = 1'b0;
  logic                     cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [31:0]              cfg_wdata = '0;
  logic                     cfg_ack;
  logic [31:0]              cfg_rdata;
  logic                     rx_rst_n = 1'b0;
  logic [LANE_BITS-1:0]     rx_data = '0;
  logic [SLOT_BITS-1:0]     rx_slot = '0;
  logic                     rx_frame = 1'b0;
  logic                     rx_fail = 1'b0;
  logic [TX_BITS-1:0]       tx_data;
  logic [PAIR_BITS-1:0]     tx_pair;
  logic [2*LANES-1:0]       tx_valid;
  logic [7:0]               scan_out;

  orewa_port #(
    .NUM_CONTEXTS(CONTEXTS)
  ) dut (
    .clk_sys(clk_sys),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .ctl_rst_n(ctl_rst_n),
    .ctl_slot(ctl_slot),
    .ctl_commit(ctl_commit),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_fail(ing_fail),
    .ing_port_fail(ing_port_fail),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_fail(egr_fail),
    .egr_written(egr_written),
    .egr_slot(egr_slot),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_slot(rx_slot),
    .rx_frame(rx_frame),
    .rx_fail(rx_fail),
    .tx_data(tx_data),
    .tx_pair(tx_pair),
    .tx_valid(tx_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Check bookkeeping, per test
  int    checks = 0;
  int    failures = 0;
  string test_name = "bring-up";
  string test_order [$];
  int    test_checks [string];
  int    test_failures [string];

  function automatic void check(bit condition, string what);
    checks++;
    test_checks[test_name]++;
    if (!condition) begin
      failures++;
      test_failures[test_name]++;
      if (test_failures[test_name] <= 12) begin
        $display("FAIL at %0t ps [%s]: %s", $time, test_name, what);
      end
    end
  endfunction

  function automatic void start_test(string name);
    if (test_order.size() > 0) begin
      $display("  %s: %0d words misplaced, %0d repeated or out of order, %0d unknown lookups", test_name, misplaced_words, repeated_words, unknown_lookups);
    end
    misplaced_words = 0;
    repeated_words = 0;
    unknown_lookups = 0;
    test_name = name;
    test_order.push_back(name);
    test_checks[name] = 0;
    test_failures[name] = 0;
    $display("test %s at %0t ps", name, $time);
  endfunction

  // Dividers as the top builds them: flops on clk_sys decoding the next
  // count, so that in zero-delay simulation div2 and div4 rise a delta after
  // the clk_sys registers have updated. A hold keeps count 3, with both
  // divided clocks low, for hold_cycles extra cycles.
  always #(SYS_HALF) clk_sys = ~clk_sys;

  always @(posedge clk_sys) begin
    logic [1:0] count_next;
    if (divider_count == 2'd3 && hold_cycles > 0) begin
      count_next = 2'd3;
      hold_cycles--;
    end else begin
      count_next = divider_count + 2'd1;
    end
    divider_count <= count_next;
    div2_flop <= ~count_next[0];
    div4_flop <= ~count_next[1];
  end

  assign clk_div2 = div2_flop;
  assign clk_div4 = div4_flop;

  initial begin
    #(333.3);
    forever begin
      #(rx_half);
      rx_clk = ~rx_clk;
    end
  end

  // Framer model
  int           generation = 0;
  int           word_index = 0;
  int           next_slot = 0;
  int           slot_seq [NUM_SLOTS];
  bit           armed = 1'b0;
  bit           acquire_pending = 1'b0;
  int           fail_words_left = 0;
  bit           skip_slot_request = 1'b0;
  int           first_seq [16][NUM_SLOTS];
  bit           generation_known [16];
  int           acquire_index [16];
  int           fail_start [$];
  int           fail_end [$];
  realtime      fail_pin_time = 0;
  int           port_fail_latency = -1;

  function automatic logic [127:0] ingress_word(int gen, int slot, int seq, int index);
    logic [127:0] word;
    word[127:120] = INGRESS_MAGIC;
    word[119:112] = 8'(gen);
    word[111:104] = 8'(slot);
    word[103:72] = 32'(seq);
    word[71:40] = 32'(index);
    word[39:20] = 20'(index) ^ 20'h5A5A5;
    word[19:0] = 20'(seq) ^ 20'h3C3C3;
    return word;
  endfunction

  always @(posedge rx_clk) begin
    int slot;
    bit frame;
    bit failed;

    if (skip_slot_request) begin
      // Skip one slot number: the word after a gap is out of sequence
      skip_slot_request = 1'b0;
      next_slot = (next_slot + 1) % NUM_SLOTS;
      generation++;
      acquire_pending = 1'b1;
      fail_start.push_back(word_index);
    end
    slot = next_slot;
    frame = armed && (slot == 0);
    if (frame && acquire_pending) begin
      acquire_pending = 1'b0;
      for (int n = 0; n < NUM_SLOTS; n++) begin
        first_seq[generation][n] = slot_seq[n];
      end
      generation_known[generation] = 1'b1;
      acquire_index[generation] = word_index;
      fail_end.push_back(word_index - 1);
    end
    failed = (fail_words_left > 0);
    if (failed) begin
      if (fail_words_left == 5) begin
        fail_start.push_back(word_index);
        fail_pin_time = $realtime;
      end
      fail_words_left--;
      if (fail_words_left == 0) begin
        fail_end.push_back(word_index);
      end
    end
    rx_data <= ingress_word(generation, slot, slot_seq[slot], word_index);
    rx_slot <= SLOT_BITS'(slot);
    rx_frame <= frame;
    rx_fail <= failed;
    slot_seq[slot]++;
    word_index++;
    next_slot = (slot + 1) % NUM_SLOTS;
  end

  // Read side model: slot requests and the ingress checker
  int      request_history [$];
  int      last_generation [NUM_SLOTS];
  int      last_seq [NUM_SLOTS];
  bit      slot_seen [NUM_SLOTS];
  int      words_delivered = 0;
  int      fail_marked = 0;
  int      request_slot = 0;
  int      forced_slots [$];
  int      jump_to = -1;
  bit      allow_loss = 1'b0;
  int      two_word_visits = 0;
  int      empty_range_visits = 0;
  int      lookups_checked = 0;
  int      unknown_lookups = 0;
  int      first_words_skipped = 0;
  int      misplaced_words = 0;
  int      repeated_words = 0;

  // Failed words must carry the source-failed bit. Words written in the
  // 128-word tail, or read while the level rises, may carry it or not.
  function automatic int expected_fail(int index);
    bit inside_window = 1'b0;
    bit near_window = 1'b0;
    for (int w = 0; w < fail_start.size(); w++) begin
      int window_end;
      window_end = (w < fail_end.size()) ? fail_end[w] : 32'h7FFF_FFFF;
      if (index >= fail_start[w] && index <= window_end) begin
        inside_window = 1'b1;
      end
      if (index >= fail_start[w] - FAIL_GUARD && index <= window_end + 130) begin
        near_window = 1'b1;
      end
    end
    if (inside_window) begin
      return 1;
    end
    if (near_window) begin
      return -1;
    end
    return 0;
  endfunction

  task automatic check_lane(logic [127:0] word, int slot, bit fail_bit);
    int gen;
    int word_slot;
    int seq;
    int index;
    int fail_expect;
    gen = int'(word[119:112]);
    word_slot = int'(word[111:104]);
    seq = int'(word[103:72]);
    index = int'(word[71:40]);
    check(word[127:120] == INGRESS_MAGIC, "ingress lane magic");
    check(word[39:20] == (20'(index) ^ 20'h5A5A5) && word[19:0] == (20'(seq) ^ 20'h3C3C3), "ingress lane check pattern");
    check(word_slot == slot, $sformatf("slot identity: lane of slot %0d in slot %0d", word_slot, slot));
    if (word_slot != slot) begin
      misplaced_words++;
      return;
    end
    if (slot_seen[slot] && gen == last_generation[slot] && seq <= last_seq[slot]) begin
      repeated_words++;
    end
    if (slot_seen[slot] && gen == last_generation[slot]) begin
      if (allow_loss) begin
        check(seq > last_seq[slot], $sformatf("slot %0d sequence %0d after %0d, repeated or out of order", slot, seq, last_seq[slot]));
      end else begin
        check(seq == last_seq[slot] + 1, $sformatf("slot %0d sequence %0d after %0d", slot, seq, last_seq[slot]));
      end
    end else begin
      check(!slot_seen[slot] || gen > last_generation[slot], $sformatf("slot %0d stale generation %0d", slot, gen));
      check(generation_known[gen], $sformatf("slot %0d generation %0d before its acquisition", slot, gen));
      // The first word can be lapped already at the first visit after an
      // alignment. It is then skipped and counted in DROPPED.
      check(seq == first_seq[gen][slot] || seq == first_seq[gen][slot] + 1, $sformatf("slot %0d first word %0d of generation %0d, expected %0d", slot, seq, gen, first_seq[gen][slot]));
      if (seq == first_seq[gen][slot] + 1) begin
        first_words_skipped++;
      end
    end
    slot_seen[slot] = 1'b1;
    last_generation[slot] = gen;
    last_seq[slot] = seq;
    words_delivered++;
    fail_expect = expected_fail(index);
    if (fail_expect >= 0) begin
      check(fail_bit == fail_expect[0], $sformatf("source-failed bit %0d of word %0d", fail_bit, index));
    end
    if (fail_bit) begin
      fail_marked++;
    end
  endtask

  always @(posedge clk_div2) begin
    int slot;
    request_history.push_back(int'(ctl_slot));
    if (request_history.size() > ING_LATENCY + 1) begin
      slot = request_history.pop_front();
      if (ctl_rst_n) begin
        check(ing_valid != 2'b10, "lane 1 valid without lane 0");
        if (slot >= NUM_SLOTS) begin
          check(ing_valid == 2'b00, $sformatf("word delivered for slot %0d, out of range", slot));
          empty_range_visits++;
        end
        if (ing_valid == 2'b11) begin
          two_word_visits++;
        end
        if (ing_valid[0]) begin
          check_lane(ing_data[127:0], slot, ing_fail);
        end
        if (ing_valid[1]) begin
          check_lane(ing_data[255:128], slot, ing_fail);
        end
      end
    end
    if (jump_to >= 0) begin
      request_slot = jump_to;
      jump_to = -1;
    end
    if (forced_slots.size() > 0) begin
      ctl_slot <= SLOT_BITS'(forced_slots.pop_front());
    end else begin
      ctl_slot <= SLOT_BITS'(request_slot);
      request_slot = (request_slot + 1) % NUM_SLOTS;
    end
  end

  // The context lookup must be defined for every slot request, also for
  // slots 80 to 127 (visible as X in a four-state simulation only)
  always @(posedge clk_div2) begin
    if (dut.u_align.aligned && dut.u_align.slot_s1 >= SLOT_BITS'(NUM_SLOTS)) begin
      lookups_checked++;
      if ($isunknown(dut.u_align.context_s1)) begin
        unknown_lookups++;
      end
      check(!$isunknown(dut.u_align.context_s1), $sformatf("context lookup of slot %0d is unknown", dut.u_align.slot_s1));
    end
  end

  // Protection latency, rx_fail at the pin to ing_port_fail
  always @(posedge ing_port_fail) begin
    if (fail_pin_time > 0 && port_fail_latency < 0) begin
      port_fail_latency = int'(($realtime - fail_pin_time) / 1777.8 + 0.999);
    end
  end

  // Egress model: slot words, service masks and the expected tx pairs
  typedef struct {
    int               pair;
    logic [511:0]     data;
    logic [3:0]       valid;
    logic [1:0]       ais;
  } tx_expect_t;

  tx_expect_t         tx_queue [$];
  logic [79:0]        shadow_model = '0;
  logic [79:0]        active_model = '0;
  bit                 commit_request = 1'b0;
  int                 commits_sent = 0;
  bit                 egress_run = 1'b0;
  int                 egress_slot = 0;
  int                 sweep = 0;
  logic [255:0]       even_word;
  logic [1:0]         even_valid;
  bit                 even_ais;
  int                 pacer_lanes [NUM_SLOTS];
  int                 pacer_sweep_lanes = 0;
  int                 pacer_sweeps = 0;
  int                 pacer_sweep_min = 1000;
  int                 pacer_sweep_max = 0;
  int                 pacer_complete = 0;
  int                 pacer_snapshot [NUM_SLOTS];
  int                 tx_checked = 0;
  bit                 tx_locked = 1'b0;
  int                 rng = 7;

  function automatic int next_random();
    rng = rng * 1103515245 + 12345;
    return (rng >>> 8) & 32'h00FF_FFFF;
  endfunction

  always @(posedge clk_div2) begin
    logic [255:0] word;
    logic [1:0]   valid;
    bit           written;
    bit           failed;
    bit           commit;
    bit           ais;
    logic [79:0]  mask;
    tx_expect_t   entry;

    if (!egress_run || (egress_slot == 0 && !clk_div4)) begin
      egr_valid <= '0;
      egr_written <= 1'b0;
      egr_fail <= 1'b0;
      egr_slot <= SLOT_BITS'(NUM_SLOTS - 1);
      ctl_commit <= 1'b0;
    end else begin
      word = {EGRESS_MAGIC, 8'(egress_slot), 16'(sweep), 96'(next_random()), EGRESS_MAGIC, 8'(egress_slot), 16'(sweep), 96'(next_random())};
      case (next_random() % 3)
        0: valid = 2'b00;
        1: valid = 2'b01;
        default: valid = 2'b11;
      endcase
      written = (next_random() % 10) != 0;
      failed = (next_random() % 20) == 0;
      commit = commit_request && (egress_slot == 0);
      if (commit) begin
        commit_request = 1'b0;
        active_model = shadow_model;
        commits_sent++;
      end
      mask = active_model;
      ais = !mask[egress_slot] || !written || failed;
      egr_data <= word;
      egr_valid <= valid;
      egr_written <= written;
      egr_fail <= failed;
      egr_slot <= SLOT_BITS'(egress_slot);
      ctl_commit <= commit;
      if (egress_slot % 2 == 0) begin
        even_word = ais ? '1 : word;
        even_valid = valid;
        even_ais = ais;
      end else begin
        entry.pair = egress_slot / 2;
        entry.data = {ais ? '1 : word, even_word};
        entry.valid = {valid, even_valid};
        entry.ais = {ais, even_ais};
        tx_queue.push_back(entry);
      end
      egress_slot++;
      if (egress_slot == NUM_SLOTS) begin
        egress_slot = 0;
        sweep++;
      end
    end
  end

  // tx checker on div4
  always @(posedge clk_div4) begin
    tx_expect_t entry;
    if (egress_run && !tx_locked && tx_valid != '0) begin
      for (int e = 0; e < tx_queue.size(); e++) begin
        if (!tx_locked && tx_queue[e].pair == int'(tx_pair)) begin
          repeat (e) void'(tx_queue.pop_front());
          tx_locked = 1'b1;
        end
      end
    end
    if (tx_locked && tx_queue.size() > 0) begin
      entry = tx_queue.pop_front();
      tx_checked++;
      check(int'(tx_pair) == entry.pair, $sformatf("tx_pair %0d, expected %0d", tx_pair, entry.pair));
      check(tx_data == entry.data, $sformatf("tx_data of pair %0d", entry.pair));
      for (int half = 0; half < 2; half++) begin
        if (entry.ais[half]) begin
          check(tx_valid[2*half+:2] == 2'b01 || tx_valid[2*half+:2] == 2'b11, $sformatf("AIS lanes %b of slot %0d", tx_valid[2*half+:2], 2 * entry.pair + half));
          if (active_model == '0) begin
            pacer_lanes[2*entry.pair+half] += (tx_valid[2*half+1] ? 2 : 1);
            pacer_sweep_lanes += (tx_valid[2*half+1] ? 2 : 1);
          end
        end else begin
          check(tx_valid[2*half+:2] == entry.valid[2*half+:2], $sformatf("tx_valid of slot %0d", 2 * entry.pair + half));
        end
      end
      if (entry.pair == 39 && active_model == '0) begin
        if (pacer_sweeps > 0) begin
          pacer_sweep_min = (pacer_sweep_lanes < pacer_sweep_min) ? pacer_sweep_lanes : pacer_sweep_min;
          pacer_sweep_max = (pacer_sweep_lanes > pacer_sweep_max) ? pacer_sweep_lanes : pacer_sweep_max;
          pacer_complete = pacer_sweeps;
          for (int n = 0; n < NUM_SLOTS; n++) begin
            pacer_snapshot[n] = pacer_lanes[n];
          end
        end else begin
          for (int n = 0; n < NUM_SLOTS; n++) begin
            pacer_lanes[n] = 0;
          end
        end
        pacer_sweeps++;
        pacer_sweep_lanes = 0;
      end
    end
  end

  // Configuration access
  task automatic cfg_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge clk_div2);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= CFG_ADDR_BITS'(addr);
    cfg_wdata <= wdata;
    @(posedge clk_div2);
    cfg_valid <= 1'b0;
    wait_cycles = 1;
    while (!cfg_ack && wait_cycles < 8) begin
      @(posedge clk_div2);
      wait_cycles++;
    end
    check(cfg_ack && wait_cycles >= 1 && wait_cycles <= 4, $sformatf("cfg_ack after %0d cycles", wait_cycles));
    rdata = cfg_rdata;
  endtask

  task automatic cfg_read_check(int addr, logic [31:0] expected, string name);
    logic [31:0] value;
    cfg_access(1'b0, addr, '0, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", name, value, expected));
    $display("register %0d %s = 0x%08h", addr, name, value);
  endtask

  task automatic set_mask(logic [79:0] mask);
    logic [31:0] unused;
    cfg_access(1'b1, 0, mask[31:0], unused);
    cfg_access(1'b1, 1, mask[63:32], unused);
    cfg_access(1'b1, 2, {16'd0, mask[79:64]}, unused);
    shadow_model = mask;
  endtask

  task automatic commit_mask();
    int sent;
    sent = commits_sent;
    commit_request = 1'b1;
    while (commits_sent == sent) begin
      @(posedge clk_div2);
    end
  endtask

  task automatic rx_reset_pulse(real length_ps);
    generation++;
    armed = 1'b0;
    fail_start.push_back(word_index);
    rx_rst_n = 1'b0;
    #(length_ps);
    rx_rst_n = 1'b1;
    repeat (20) @(posedge rx_clk);
    acquire_pending = 1'b1;
    armed = 1'b1;
  endtask

  task automatic run_slot_cycles(int count);
    repeat (count * NUM_SLOTS) @(posedge clk_div2);
  endtask

  // div2 periods in clk_sys cycles, to see that the holds happened
  int      div2_periods [8];
  realtime last_div2_rise = 0;

  always @(posedge clk_div2) begin
    int cycles;
    if (last_div2_rise > 0) begin
      cycles = int'(($realtime - last_div2_rise) / (2.0 * SYS_HALF));
      div2_periods[cycles > 7 ? 7 : cycles]++;
    end
    last_div2_rise = $realtime;
  end

  task automatic divider_hold(int cycles);
    wait (divider_count != 2'd3);
    hold_cycles = cycles;
    wait (hold_cycles == 0);
  endtask

  task automatic slot_jump(int target);
    @(posedge clk_div2);
    jump_to = target;
    @(posedge clk_div2);
  endtask

  task automatic check_slots_kept_up(int lag);
    for (int n = 0; n < NUM_SLOTS; n++) begin
      check(slot_seen[n] && last_generation[n] == generation && last_seq[n] >= slot_seq[n] - lag, $sformatf("slot %0d delivered up to %0d of %0d", n, last_seq[n], slot_seq[n]));
    end
  endtask

  task automatic read_value(int addr, output logic [31:0] value);
    cfg_access(1'b0, addr, '0, value);
  endtask

  // Sequence
  logic [79:0] mask_one;
  logic [79:0] mask_two;
  string       selected = "all";

  function automatic bit selected_test(string name);
    return (selected == "all") || (selected == name);
  endfunction

  initial begin
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int          two_word_before;

    for (int n = 0; n < NUM_SLOTS; n++) begin
      slot_seq[n] = 0;
      slot_seen[n] = 1'b0;
      pacer_lanes[n] = 0;
    end
    void'($value$plusargs("test=%s", selected));
    mask_one = {16'hF0F1, 32'h1234_5678, 32'hFFFF_0F0F};
    mask_two = {16'h0FFF, 32'hA5A5_5A5A, 32'h8000_0001};
    fail_start.push_back(0);
    $display("orewa_port unit bench, NUM_CONTEXTS = %0d, test %s", CONTEXTS, selected);
    start_test("bring-up");

    // Core and rx resets together
    #(40000);
    ctl_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (20) @(posedge rx_clk);
    acquire_pending = 1'b1;
    armed = 1'b1;
    @(posedge clk_div4);
    egress_run = 1'b1;

    // Traffic at +100 ppm, AIS everywhere, then the first commit
    run_slot_cycles(24);
    check(pacer_complete >= 19, $sformatf("%0d all-AIS sweeps for the pacer check", pacer_complete));
    for (int n = 0; n < NUM_SLOTS; n++) begin
      int total;
      real nominal;
      total = pacer_snapshot[n];
      nominal = pacer_complete * 8187.0 / 5625.0;
      check(total >= nominal - 1.0 && total <= nominal + 1.0, $sformatf("pacer slot %0d: %0d lanes over %0d sweeps", n, total, pacer_complete));
    end
    $display("pacer: %0d all-AIS sweeps, slot 0 got %0d lanes, nominal %0.2f", pacer_complete, pacer_snapshot[0], pacer_complete * 8187.0 / 5625.0);
    $display("pacer: AIS lanes per sweep of all 80 slots between %0d and %0d", pacer_sweep_min, pacer_sweep_max);
    set_mask(mask_one);
    commit_mask();
    run_slot_cycles(4);
    cfg_read_check(3, mask_one[31:0], "MASK_ACTIVE[0]");
    cfg_read_check(5, {16'd0, mask_one[79:64]}, "MASK_ACTIVE[2]");

    // Two-word visits in steady traffic, with the divided clocks a delta
    // behind clk_sys as at the top
    if (selected_test("traffic")) begin
      start_test("traffic");
      two_word_before = two_word_visits;
      run_slot_cycles(8);
      check_slots_kept_up(3);
      check(two_word_visits - two_word_before > 100, $sformatf("%0d two-word visits checked", two_word_visits - two_word_before));
      $display("two-word visits checked: %0d", two_word_visits - two_word_before);

      // Short signal fail
      fail_words_left = 5;
      run_slot_cycles(6);
      $display("rx_fail to ing_port_fail: %0d div2 cycles", port_fail_latency);
      check(port_fail_latency >= 1 && port_fail_latency <= 4, "ing_port_fail within 4 div2 cycles of rx_fail");

      // rx_rst_n alone in mid-traffic
      #(377.0);
      rx_reset_pulse(9100.0);
      run_slot_cycles(8);

      // -100 ppm, a sequence error, a second commit, another rx_rst_n
      rx_half = RX_NOMINAL * (1.0 + 100.0e-6) / 2.0;
      run_slot_cycles(10);
      @(posedge rx_clk);
      skip_slot_request = 1'b1;
      run_slot_cycles(8);
      set_mask(mask_two);
      commit_mask();
      run_slot_cycles(4);
      #(611.0);
      rx_reset_pulse(25300.0);
      run_slot_cycles(12);

      // Registers
      cfg_read_check(0, mask_two[31:0], "MASK_SHADOW[0]");
      cfg_read_check(4, mask_two[63:32], "MASK_ACTIVE[1]");
      cfg_read_check(5, {16'd0, mask_two[79:64]}, "MASK_ACTIVE[2]");
      cfg_read_check(6, 32'h2, "PORT_STATUS");
      cfg_read_check(7, 32'(first_words_skipped), "DROPPED");
      $display("first words lapped at an alignment: %0d", first_words_skipped);
      cfg_read_check(8, 32'd1, "SEQ_ERRORS");
      cfg_read_check(9, 32'(generation + 1), "REALIGNS");
      cfg_read_check(12, 32'd0, "register 12");
      check_slots_kept_up(3);
      check(tx_checked > 1000, $sformatf("%0d tx pairs checked", tx_checked));
      check(fail_marked > 0, "some words carried the source-failed bit");
    end

    // Divider holds of 1, 2 and 3 clk_sys cycles in mid-traffic, at +100 ppm
    // and at slot positions that move from one hold to the next
    if (selected_test("hold")) begin
      start_test("hold");
      rx_half = RX_NOMINAL * (1.0 - 100.0e-6) / 2.0;
      run_slot_cycles(3);
      read_value(7, dropped_before);
      two_word_before = two_word_visits;
      for (int i = 0; i < 18; i++) begin
        divider_hold(1 + i % 3);
        repeat (NUM_SLOTS + 7 + 13 * i) @(posedge clk_div2);
      end
      run_slot_cycles(3);
      read_value(7, dropped_after);
      check(dropped_after == dropped_before, $sformatf("DROPPED moved from %0d to %0d over the holds", dropped_before, dropped_after));
      $display("div2 cycles of 2 to 6 clk_sys cycles: %0d %0d %0d %0d %0d", div2_periods[2], div2_periods[3], div2_periods[4], div2_periods[5], div2_periods[6]);
      check(div2_periods[3] == 6 && div2_periods[4] == 6 && div2_periods[5] == 6 && div2_periods[6] == 0, $sformatf("div2 cycles of 3, 4 and 5 clk_sys cycles: %0d %0d %0d", div2_periods[3], div2_periods[4], div2_periods[5]));
      check(two_word_visits - two_word_before > 100, $sformatf("%0d two-word visits around the holds", two_word_visits - two_word_before));
      check_slots_kept_up(3);
      $display("holds: %0d two-word visits checked, DROPPED %0d", two_word_visits - two_word_before, dropped_after);
    end

    // ctl_slot jumps: revisits within the pipeline depth, a long and a short
    // slot cycle. Words may be lost, never repeated, reordered or misplaced.
    if (selected_test("jump")) begin
      start_test("jump");
      allow_loss = 1'b1;
      run_slot_cycles(2);
      for (int back = 1; back <= 4; back++) begin
        repeat (17 + 11 * back) @(posedge clk_div2);
        slot_jump((request_slot + NUM_SLOTS - back) % NUM_SLOTS);
        run_slot_cycles(1);
      end
      repeat (21) @(posedge clk_div2);
      slot_jump((request_slot + NUM_SLOTS - 40) % NUM_SLOTS);
      run_slot_cycles(2);
      repeat (45) @(posedge clk_div2);
      slot_jump(0);
      run_slot_cycles(2);
      repeat (9) @(posedge clk_div2);
      slot_jump((request_slot + 30) % NUM_SLOTS);
      run_slot_cycles(2);
      repeat (5) @(posedge clk_div2);
      slot_jump((request_slot + NUM_SLOTS - 2) % NUM_SLOTS);
      repeat (2) @(posedge clk_div2);
      slot_jump((request_slot + NUM_SLOTS - 3) % NUM_SLOTS);
      run_slot_cycles(3);
      allow_loss = 1'b0;
      run_slot_cycles(3);
      check_slots_kept_up(3);
    end

    // Requests for slots 80 to 127 read nothing and leave every context alone
    if (selected_test("range")) begin
      start_test("range");
      allow_loss = 1'b1;
      run_slot_cycles(1);
      for (int i = 0; i < 6; i++) begin
        repeat (23 + 7 * i) @(posedge clk_div2);
        forced_slots.push_back(NUM_SLOTS + 9 * i);
        forced_slots.push_back(127 - i);
        forced_slots.push_back(NUM_SLOTS + i);
        run_slot_cycles(1);
      end
      run_slot_cycles(2);
      allow_loss = 1'b0;
      run_slot_cycles(2);
      check(empty_range_visits >= 18, $sformatf("%0d out-of-range requests checked", empty_range_visits));
      check(lookups_checked >= 18, $sformatf("%0d out-of-range lookups checked", lookups_checked));
      check_slots_kept_up(3);
    end

    start_test("end");
    $display("words delivered %0d, marked failed %0d, tx pairs checked %0d, generations %0d", words_delivered, fail_marked, tx_checked, generation + 1);
    foreach (test_order[i]) begin
      if (test_order[i] == "end") begin
        continue;
      end
      $display("TEST %-9s %s: %0d checks, %0d failed", test_order[i], test_failures[test_order[i]] == 0 ? "PASS" : "FAIL", test_checks[test_order[i]], test_failures[test_order[i]]);
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("orewa_port unit bench failed");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $error("watchdog");
    $finish;
  end

endmodule
