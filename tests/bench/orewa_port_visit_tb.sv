`timescale 1ns / 1fs

// orewa_port at 80 contexts: slots left unvisited by ctl_slot
module orewa_port_visit_tb;

  import orewa_pkg::*;
  import orewa_ref_model::*;

  localparam int CONTEXTS = NUM_SLOTS;
  localparam int PORT = 0;
  localparam int RESET_CYCLES = 16;
  localparam int REPORT_LIMIT = 40;
  localparam real RX_PERIOD_NS = 1.2213;

  // Partition registers
  localparam int REG_PORT_STATUS = 6;
  localparam int REG_DROPPED = 7;
  localparam int REG_REALIGNS = 9;

  string test_name = "";
  real sys_period = 0.8889;
  real rx_phase = 0.37;

  // DUT ports
  logic                     clk_sys = 1'b0;
  logic                     clk_div2 = 1'b0;
  logic                     clk_div4 = 1'b0;
  logic                     ctl_rst_n = 1'b0;
  logic [SLOT_BITS-1:0]     ctl_slot = '0;
  logic                     ctl_commit = 1'b0;
  wire  [WORD_BITS-1:0]     ing_data;
  wire  [LANES-1:0]         ing_valid;
  wire                      ing_fail;
  wire                      ing_port_fail;
  logic [WORD_BITS-1:0]     egr_data = '0;
  logic [LANES-1:0]         egr_valid = '0;
  logic                     egr_fail = 1'b0;
  logic                     egr_written = 1'b0;
  logic [SLOT_BITS-1:0]     egr_slot = '0;
  logic                     cfg_valid = 1'b0;
  logic                     cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0] cfg_addr = '0;
  logic [31:0]              cfg_wdata = '0;
  wire                      cfg_ack;
  wire  [31:0]              cfg_rdata;
  logic                     rx_clk = 1'b0;
  logic                     rx_rst_n = 1'b0;
  logic [LANE_BITS-1:0]     rx_data = '0;
  logic [SLOT_BITS-1:0]     rx_slot = '0;
  logic                     rx_frame = 1'b0;
  logic                     rx_fail = 1'b0;
  wire  [TX_BITS-1:0]       tx_data;
  wire  [PAIR_BITS-1:0]     tx_pair;
  wire  [2*LANES-1:0]       tx_valid;
  wire  [PORT_SCAN_CHAINS-1:0] scan_out;

  orewa_port #(
    .NUM_CONTEXTS(CONTEXTS)
  ) dut (
    .clk_sys       (clk_sys),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .ctl_rst_n     (ctl_rst_n),
    .ctl_slot      (ctl_slot),
    .ctl_commit    (ctl_commit),
    .ing_data      (ing_data),
    .ing_valid     (ing_valid),
    .ing_fail      (ing_fail),
    .ing_port_fail (ing_port_fail),
    .egr_data      (egr_data),
    .egr_valid     (egr_valid),
    .egr_fail      (egr_fail),
    .egr_written   (egr_written),
    .egr_slot      (egr_slot),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_slot       (rx_slot),
    .rx_frame      (rx_frame),
    .rx_fail       (rx_fail),
    .tx_data       (tx_data),
    .tx_pair       (tx_pair),
    .tx_valid      (tx_valid),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Error reporting

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Clocks
  //
  // The divided clocks come from flops on clk_sys, as the top's dividers
  // give them, so they rise just after the clk_sys edge. The bench drives
  // and samples the div2 ports at the clk_sys negedge inside the high phase
  // of div2, clear of every edge.

  logic [1:0] divider_count = '0;

  initial begin
    #1;
    forever #(sys_period / 2.0) clk_sys = ~clk_sys;
  end

  always @(posedge clk_sys) begin
    logic [1:0] count_next;
    count_next = divider_count + 2'd1;
    divider_count <= count_next;
    clk_div2 <= !count_next[0];
    clk_div4 <= !count_next[1];
  end

  initial begin
    #(1.0 + rx_phase);
    forever #(RX_PERIOD_NS / 2.0) rx_clk = ~rx_clk;
  end

  // Framer: slots 0 to 79 in order, a frame marker on slot 0

  int framer_slot = 0;
  int framer_seq = 0;

  always @(negedge rx_clk) begin
    rx_data = make_lane(PORT, framer_slot, framer_seq);
    rx_slot = SLOT_BITS'(framer_slot);
    rx_frame = (framer_slot == 0);
    framer_slot++;
    if (framer_slot == NUM_SLOTS) begin
      framer_slot = 0;
      framer_seq++;
    end
  end

  // Slot requests and the ingress checker
  //
  // ctl_slot runs round robin. A request of LEFT_SLOT can be replaced once
  // by STAND_IN, and the next jumps_wanted requests of JUMP_FROM are then
  // followed by slot 0. Each ing_* word is judged against the slot requested
  // ING_LATENCY div2 edges before it: a framer word of that slot, later than
  // the slot's last one. The words between two that a slot delivers are the
  // ones that the read side skipped.

  localparam int LEFT_SLOT = 78;
  localparam int STAND_IN = 86;
  localparam int JUMP_FROM = 75;

  int div2_cycle = 0;
  int next_slot = 0;
  bit replace_armed = 0;
  int jumps_wanted = 0;
  int jumps_left = 0;
  int requested [ING_LATENCY + 1];
  int egress_pair = 0;
  bit checking = 0;

  int last_seq [NUM_SLOTS];
  int words [NUM_SLOTS];
  int skipped [NUM_SLOTS];
  int last_visit [NUM_SLOTS];
  int longest_wait [NUM_SLOTS];

  function automatic void clear_counts();
    for (int n = 0; n < NUM_SLOTS; n++) begin
      words[n] = 0;
      skipped[n] = 0;
      longest_wait[n] = 0;
    end
  endfunction

  function automatic void take_lane(int n, logic [127:0] data, logic failed);
    lane_decode_t lane;
    lane = decode_lane(data);
    if (lane.kind != LANE_WORD || lane.port != PORT) begin
      fail($sformatf("slot %0d: ing_data lane holds no framer word of port %0d", n, PORT));
      return;
    end
    if (lane.slot != n) begin
      fail($sformatf("slot %0d: word of slot %0d seq %0d (word %0d of the port) delivered as slot %0d", n, lane.slot,
                     lane.seq, lane.seq * NUM_SLOTS + lane.slot, n));
      return;
    end
    if (failed !== 1'b0) fail($sformatf("slot %0d: seq %0d with ing_fail %b", n, lane.seq, failed));
    if (last_seq[n] >= 0) begin
      if (lane.seq <= last_seq[n]) begin
        fail($sformatf("slot %0d: seq %0d after %0d, repeated or out of order", n, lane.seq, last_seq[n]));
        return;
      end
      skipped[n] += lane.seq - last_seq[n] - 1;
    end
    last_seq[n] = lane.seq;
    words[n]++;
  endfunction

  always @(negedge clk_sys) begin
    int judged;
    int slot;
    int request;
    if (clk_div2) begin
      div2_cycle++;
      judged = requested[ING_LATENCY];
      if (checking) begin
        if (ing_valid == 2'b10 || $isunknown(ing_valid)) fail($sformatf("slot %0d: ing_valid %b", judged, ing_valid));
        if (judged >= NUM_SLOTS && ing_valid != 2'b00) fail($sformatf("slot %0d: ing_valid %b", judged, ing_valid));
        if (judged < NUM_SLOTS) begin
          if (ing_valid[0] === 1'b1) take_lane(judged, ing_data[127:0], ing_fail);
          if (ing_valid[1] === 1'b1) take_lane(judged, ing_data[255:128], ing_fail);
        end
      end

      // the request for the coming edge
      slot = next_slot;
      request = slot;
      if (slot == LEFT_SLOT && replace_armed) begin
        request = STAND_IN;
        replace_armed = 0;
        jumps_left = jumps_wanted;
      end
      next_slot = (slot + 1) % NUM_SLOTS;
      if (slot == JUMP_FROM && jumps_left > 0) begin
        next_slot = 0;
        jumps_left--;
      end
      if (request < NUM_SLOTS) begin
        if (last_visit[request] >= 0 && div2_cycle + 1 - last_visit[request] > longest_wait[request]) begin
          longest_wait[request] = div2_cycle + 1 - last_visit[request];
        end
        last_visit[request] = div2_cycle + 1;
      end
      ctl_slot = SLOT_BITS'(request);
      for (int i = ING_LATENCY; i > 0; i--) requested[i] = requested[i - 1];
      requested[0] = request;

      // egress slots in order, the even ones in the div2 cycle that starts
      // at a div4 rising edge
      egr_slot = clk_div4 ? SLOT_BITS'(2 * egress_pair) : SLOT_BITS'(2 * egress_pair + 1);
      if (!clk_div4) egress_pair = (egress_pair + 1) % (NUM_SLOTS / 2);
    end
  end

  task automatic slot_cycles(int count);
    repeat (count * NUM_SLOTS) begin
      do @(negedge clk_sys); while (!clk_div2);
    end
  endtask

  // Configuration reads, one request at a time

  task automatic cfg_read(int addr, output logic [31:0] data);
    int waited;
    do @(negedge clk_sys); while (!clk_div2);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = CFG_ADDR_BITS'(addr);
    waited = 0;
    do begin
      do @(negedge clk_sys); while (!clk_div2);
      cfg_valid = 1'b0;
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 8);
    if (cfg_ack !== 1'b1) fail($sformatf("register %0d: no cfg_ack", addr));
    data = cfg_rdata;
  endtask

  // Bring-up: both resets released, the port framed and aligned

  task automatic bring_up();
    logic [31:0] data;
    repeat (RESET_CYCLES) @(posedge clk_sys);
    @(negedge clk_sys);
    ctl_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    slot_cycles(3);
    cfg_read(REG_PORT_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("PORT_STATUS 0x%08h, not aligned", data));
    clear_counts();
    checking = 1;
    slot_cycles(2);
  endtask

  function automatic int total_skipped();
    int sum;
    sum = 0;
    for (int n = 0; n < NUM_SLOTS; n++) sum += skipped[n];
    return sum;
  endfunction

  // Slot 78 left unvisited: slot 86 is presented once in its place, and the
  // next slot cycles jump from slot 75 to 0. After one jump the slot waits
  // 236 div2 cycles for its next visit (about 343 words), after three jumps
  // 388 (about 565 words), which is more than 512 writes. The lapped words
  // must be skipped and counted in DROPPED, and the slot must then carry its
  // own words, never another slot's.
  task automatic leave_unvisited(int jumps);
    logic [31:0] data;
    int dropped_before;
    int words_after;
    int wait_expected;
    cfg_read(REG_DROPPED, data);
    dropped_before = int'(data[15:0]);
    clear_counts();
    wait_expected = 2 * NUM_SLOTS + (JUMP_FROM + 1) * jumps;

    jumps_wanted = jumps;
    replace_armed = 1;
    wait (!replace_armed && jumps_left == 0);
    note($sformatf("slot %0d presented as %0d, then %0d jump%s from slot %0d to 0", LEFT_SLOT, STAND_IN, jumps,
                   jumps == 1 ? "" : "s", JUMP_FROM));
    slot_cycles(2);
    words_after = words[LEFT_SLOT];
    slot_cycles(4);

    // the slot carries its own words again
    note($sformatf("slot %0d: waited %0d div2 cycles, %0d words skipped, %0d words in the last 4 slot cycles", LEFT_SLOT,
                   longest_wait[LEFT_SLOT], skipped[LEFT_SLOT], words[LEFT_SLOT] - words_after));
    if (longest_wait[LEFT_SLOT] != wait_expected) begin
      fail($sformatf("slot %0d waited %0d div2 cycles, expected %0d", LEFT_SLOT, longest_wait[LEFT_SLOT], wait_expected));
    end
    if (skipped[LEFT_SLOT] == 0) fail($sformatf("slot %0d skipped no word", LEFT_SLOT));
    if (words[LEFT_SLOT] - words_after < 4) begin
      fail($sformatf("slot %0d: %0d words in the last 4 slot cycles", LEFT_SLOT, words[LEFT_SLOT] - words_after));
    end

    // DROPPED counts exactly the words skipped
    cfg_read(REG_DROPPED, data);
    note($sformatf("DROPPED %0d to %0d, %0d words skipped", dropped_before, data[15:0], total_skipped()));
    if (int'(data[15:0]) - dropped_before != total_skipped()) begin
      fail($sformatf("DROPPED grew by %0d, %0d words were skipped", int'(data[15:0]) - dropped_before, total_skipped()));
    end
  endtask

  task automatic test_unvisited();
    logic [31:0] data;
    bring_up();
    if (total_skipped() != 0) fail($sformatf("%0d words skipped in steady traffic", total_skipped()));
    leave_unvisited(1);
    leave_unvisited(3);
    cfg_read(REG_PORT_STATUS, data);
    if (data[1:0] !== 2'b10) fail($sformatf("PORT_STATUS 0x%08h after the jumps", data));
    cfg_read(REG_REALIGNS, data);
    if (data[15:0] != 16'd1) fail($sformatf("REALIGNS %0d after the jumps", data[15:0]));
  endtask

  // Watchdog

  initial begin
    #(20000.0);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("orewa_port_visit_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", sys_period));
    for (int i = 0; i <= ING_LATENCY; i++) requested[i] = NUM_SLOTS;
    for (int n = 0; n < NUM_SLOTS; n++) last_visit[n] = -1;
    for (int n = 0; n < NUM_SLOTS; n++) last_seq[n] = -1;
    clear_counts();
    note($sformatf("test %s, NUM_CONTEXTS %0d", test_name, CONTEXTS));
    case (test_name)
      "unvisited": test_unvisited();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
