`timescale 1ns / 1fs

// Orewa-XC testbench for status counters, reset corners and scan entry
module orewa_more_tb;

  import orewa_pkg::*;
  import orewa_ref_model::*;

  // Specification numbers
  localparam int ALIGN_EDGE_DELAY = 4;
  localparam int MFRAME_SLOT0_DELAY [4] = '{4, 3, 2, 5};
  localparam int MFRAME_DIV4_CYCLES = 40;
  localparam int SYS_RESET_CYCLES = 16;
  localparam int CAPTURE_SPACING = 16;
  localparam int MAX_DROPPED_PER_ALIGNMENT = NUM_SLOTS;

  localparam real RX_PERIOD_NS = 1.2213;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam int REPORT_LIMIT = 40;

  // Partition registers
  localparam int REG_MASK_SHADOW = 0;
  localparam int REG_PORT_STATUS = 6;
  localparam int REG_DROPPED = 7;
  localparam int REG_SEQ_ERRORS = 8;
  localparam int REG_REALIGNS = 9;

  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_COMMIT_COUNT = 16'h0014;

  // Run options
  string test_name = "";
  real sys_period = 0.8889;
  real rx_period [4];
  real rx_phase [4];

  // DUT ports
  logic clk_sys = 1'b0;
  logic sys_rst_n = 1'b0;
  logic mframe_pulse = 1'b0;
  logic div_align_pulse = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  localparam int SCAN_BITS = TOP_SCAN_CHAINS + NUM_PORTS * PORT_SCAN_CHAINS;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  wire  s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire  s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  wire  s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire  [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire  s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire  s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0] s_axi_rresp;

  logic [3:0] rx_clk = '0;
  logic [3:0] rx_rst_n = '0;
  logic [127:0] rx_data [4];
  logic [6:0] rx_slot [4];
  logic [3:0] rx_frame = '0;
  logic [3:0] rx_fail = '0;
  wire  [511:0] tx_data [4];
  wire  [5:0] tx_pair [4];
  wire  [3:0] tx_valid [4];

  orewa_xc dut (
    .clk_sys         (clk_sys),
    .sys_rst_n       (sys_rst_n),
    .mframe_pulse    (mframe_pulse),
    .div_align_pulse (div_align_pulse),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .s_axi_aresetn   (s_axi_aresetn),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .rx_clk_0        (rx_clk[0]),
    .rx_rst_n_0      (rx_rst_n[0]),
    .rx_data_0       (rx_data[0]),
    .rx_slot_0       (rx_slot[0]),
    .rx_frame_0      (rx_frame[0]),
    .rx_fail_0       (rx_fail[0]),
    .tx_data_0       (tx_data[0]),
    .tx_pair_0       (tx_pair[0]),
    .tx_valid_0      (tx_valid[0]),
    .rx_clk_1        (rx_clk[1]),
    .rx_rst_n_1      (rx_rst_n[1]),
    .rx_data_1       (rx_data[1]),
    .rx_slot_1       (rx_slot[1]),
    .rx_frame_1      (rx_frame[1]),
    .rx_fail_1       (rx_fail[1]),
    .tx_data_1       (tx_data[1]),
    .tx_pair_1       (tx_pair[1]),
    .tx_valid_1      (tx_valid[1]),
    .rx_clk_2        (rx_clk[2]),
    .rx_rst_n_2      (rx_rst_n[2]),
    .rx_data_2       (rx_data[2]),
    .rx_slot_2       (rx_slot[2]),
    .rx_frame_2      (rx_frame[2]),
    .rx_fail_2       (rx_fail[2]),
    .tx_data_2       (tx_data[2]),
    .tx_pair_2       (tx_pair[2]),
    .tx_valid_2      (tx_valid[2]),
    .rx_clk_3        (rx_clk[3]),
    .rx_rst_n_3      (rx_rst_n[3]),
    .rx_data_3       (rx_data[3]),
    .rx_slot_3       (rx_slot[3]),
    .rx_frame_3      (rx_frame[3]),
    .rx_fail_3       (rx_fail[3]),
    .tx_data_3       (tx_data[3]),
    .tx_pair_3       (tx_pair[3]),
    .tx_valid_3      (tx_valid[3])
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
  // clk_sys can be held low, as a scan tester holds its shift clock.

  bit sys_hold = 0;

  initial begin
    #1;
    forever begin
      #(sys_period / 2.0);
      if (!clk_sys && sys_hold) wait (!sys_hold);
      clk_sys = ~clk_sys;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_clock
    initial begin
      #1;
      #(rx_phase[p]);
      forever #(rx_period[p] / 2.0) rx_clk[p] = ~rx_clk[p];
    end
  end

  // Fabric timebase
  //
  // The bench keeps its own copy of the chip dividers, phased by the
  // div_align_pulse it sends, and acts at clk_sys negedges or just after a
  // rising edge, so that nothing races the chip's clk_sys edges.

  longint edge_count = 0;
  longint last_div4 = -1;
  longint next_div4 = -1;
  longint align_edge = -1;
  longint mframe_edge = -1;
  bit div2_next = 0;
  bit div4_next = 0;
  bit div4_last = 0;
  longint div4_count = 0;
  real div4_time = 0.0;

  logic snap_awready, snap_wready, snap_bvalid, snap_arready, snap_rvalid;
  logic [1:0] snap_bresp, snap_rresp;
  logic [31:0] snap_rdata;

  bit mframe_on = 0;
  longint mframe_next = -1;
  int short_cycles_left = 0;
  longint slot0_edge = -1;
  int chip_slot = 0;

  always @(posedge clk_sys) begin
    edge_count <= edge_count + 1;
    div4_last <= div4_next;
    if (div4_next) div4_count <= div4_count + 1;
    if (div4_next) div4_time <= $realtime;
  end

  always @(negedge clk_sys) begin
    longint upcoming;
    upcoming = edge_count + 1;

    // aligned edge a fixed number of edges after the sampling edge
    if (align_edge >= 0 && align_edge == edge_count) begin
      next_div4 = edge_count + ALIGN_EDGE_DELAY;
    end
    div_align_pulse = (align_edge == upcoming);

    div4_next = (next_div4 >= 0 && upcoming == next_div4);
    div2_next = div4_next || (last_div4 >= 0 && upcoming == last_div4 + 2 && upcoming < next_div4);
    if (div4_next) begin
      last_div4 = upcoming;
      next_div4 = upcoming + 4;
    end

    // Multiframe pulse every 40 div4 cycles, or every 20 while short slot
    // cycles are asked for
    if (div4_next && mframe_on) begin
      if (mframe_next < 0) mframe_next = div4_count + 2;
      if (div4_count + 1 == mframe_next) begin
        mframe_edge = upcoming;
        if (short_cycles_left > 0) begin
          mframe_next += MFRAME_DIV4_CYCLES / 2;
          short_cycles_left--;
        end else begin
          mframe_next += MFRAME_DIV4_CYCLES;
        end
      end
    end
    mframe_pulse = (mframe_edge == upcoming);
    if (mframe_pulse) slot0_edge = upcoming + MFRAME_SLOT0_DELAY[(upcoming - last_div4) % 4];

    // chip slot counter
    if (div2_next) begin
      chip_slot = (chip_slot + 1) % NUM_SLOTS;
      if (upcoming == slot0_edge) chip_slot = 0;
    end

    // AXI4-Lite outputs as the chip shows them at the coming div2 edge
    if (div2_next) begin
      snap_awready = s_axi_awready;
      snap_wready = s_axi_wready;
      snap_bvalid = s_axi_bvalid;
      snap_bresp = s_axi_bresp;
      snap_arready = s_axi_arready;
      snap_rvalid = s_axi_rvalid;
      snap_rresp = s_axi_rresp;
      snap_rdata = s_axi_rdata;
    end
  end

  task automatic sys_edges(int count);
    repeat (count) @(posedge clk_sys);
    #(DRIVE_DELAY_NS);
  endtask

  // Returns just after the next fabric div2 edge
  task automatic div2_edge();
    do @(posedge clk_sys); while (!div2_next);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic div2_edges(int count);
    repeat (count) div2_edge();
  endtask

  // Sends div_align_pulse so that it is sampled at clk_sys edge `sample`
  task automatic send_align(longint sample);
    align_edge = sample;
    wait (edge_count > align_edge + ALIGN_EDGE_DELAY);
    #(DRIVE_DELAY_NS);
  endtask

  // Framers
  //
  // Each framer sends slots 0 to 79 in order with a frame marker on slot 0.
  // It can hold its frame markers back, send one wrong slot number, start a
  // multiframe at a chosen phase while its port is unframed, or send error
  // periods: a frame marker, seven slots in sequence and a wrong slot number,
  // every CAPTURE_SPACING words.

  logic [3:0] frames_off = '0;
  int frame_hunt [4] = '{0, 0, 0, 0};   // 1 + the clk_sys quarter of div4 wanted
  int wrong_at [4] = '{-1, -1, -1, -1};
  int framer_slot [4] = '{0, 0, 0, 0};
  int framer_seq [4] = '{0, 0, 0, 0};
  int error_periods [4] = '{0, 0, 0, 0};
  int error_word [4] = '{0, 0, 0, 0};
  int errors_sent [4] = '{0, 0, 0, 0};

  int error_word_at = 8;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_framer
    always @(negedge rx_clk[p]) begin
      int slot;
      if (error_periods[p] > 0 && (error_word[p] > 0 || framer_slot[p] == 0)) begin
        slot = error_word[p];
        rx_data[p] = make_lane(p, slot, framer_seq[p]);
        rx_slot[p] = 7'(slot == error_word_at ? slot + 2 : slot);
        rx_frame[p] = (slot == 0);
        if (slot == error_word_at) errors_sent[p]++;
        error_word[p] = (slot + 1) % CAPTURE_SPACING;
        if (error_word[p] == 0) error_periods[p]--;
      end else begin
        // an unframed port takes its multiframe from any slot 0 word, so
        // the framer may start one where it likes
        if (frame_hunt[p] > 0 && frame_in_window(p, frame_hunt[p] - 1)) begin
          framer_slot[p] = 0;
          framer_seq[p]++;
          frames_off[p] = 1'b0;
          frame_hunt[p] = 0;
        end
        slot = framer_slot[p];
        rx_data[p] = make_lane(p, slot, framer_seq[p]);
        rx_slot[p] = 7'(slot);
        rx_frame[p] = (slot == 0) && !frames_off[p];
        if (wrong_at[p] == slot) begin
          wrong_at[p] = -1;
          rx_slot[p] = 7'((slot + 2) % NUM_SLOTS);
          errors_sent[p]++;
        end
        framer_slot[p] = (slot + 1) % NUM_SLOTS;
        if (framer_slot[p] == 0) framer_seq[p]++;
      end
      rx_fail[p] = 1'b0;
    end
  end

  // Whether the slot 0 toggle of the word now driven, which the write side
  // flips two rx_clk cycles after the edge that takes the word, changes in
  // clk_sys cycle `quarter` (0 to 3) of a div4 cycle, clear of its edges
  function automatic bit frame_in_window(int p, int quarter);
    real phase;
    phase = ($realtime + 2.5 * rx_period[p] - div4_time) / sys_period;
    phase = phase - 4.0 * $floor(phase / 4.0) - quarter;
    return phase > 0.1 && phase < 0.9;
  endfunction

  // Waits until the framer of port p has sent the slot 0 word of multiframe seq
  task automatic wait_multiframe(int p, int seq);
    wait (framer_seq[p] > seq || (framer_seq[p] == seq && framer_slot[p] > 0));
  endtask

  // AXI4-Lite master on the fabric's div2 phase

  int axi_timeout = 4000;

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int waited;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    resp = 2'bxx;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_bready = 1'b1;
    forever begin
      div2_edge();
      if (snap_bvalid) begin
        if (!(aw_done && w_done)) fail($sformatf("write 0x%04h: response before the transfer was accepted", addr));
        resp = snap_bresp;
        s_axi_bready = 1'b0;
        return;
      end
      if (s_axi_awvalid && snap_awready) begin
        aw_done = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = ~addr;
      end
      if (s_axi_wvalid && snap_wready) begin
        w_done = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("write 0x%04h: no response after %0d div2 cycles", addr, waited));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done;
    int waited;
    ar_done = 0;
    waited = 0;
    resp = 2'bxx;
    data = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    forever begin
      div2_edge();
      if (snap_rvalid) begin
        if (!ar_done) fail($sformatf("read 0x%04h: data before the address was accepted", addr));
        data = snap_rdata;
        resp = snap_rresp;
        s_axi_rready = 1'b0;
        return;
      end
      if (s_axi_arvalid && snap_arready) begin
        ar_done = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~addr;
      end
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("read 0x%04h: no response after %0d div2 cycles", addr, waited));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("write 0x%04h = 0x%08h: response %b", addr, data, resp));
  endtask

  task automatic read_ok(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("read 0x%04h: response %b", addr, resp));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected,
                             input logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_ok(addr, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, expected, care));
    end
  endtask

  function automatic logic [15:0] port_reg(int p, int i);
    return 16'(16'h0100 + 16'h40 * p + 4 * i);
  endfunction

  function automatic logic [15:0] map_lo(int t);
    return 16'(16'h1000 + 8 * t);
  endfunction

  task automatic read_counter(int p, int i, output int value);
    logic [31:0] data;
    read_ok(port_reg(p, i), data);
    value = int'(data[15:0]);
  endtask

  // Egress monitor
  //
  // tx_* change only at div4 edges, so each div4 cycle is sampled once, at
  // the clk_sys negedge after its edge. Every valid lane that carries a
  // framer word must come from the slot that the map connects, in sequence
  // and never twice; the words that a slot skips are counted.

  bit monitor_on = 0;
  int expected_source [4][80];
  int last_seq [4][80];
  longint skipped_words [4][80];
  longint words_seen [4];

  bit pair_log_on = 0;
  int pair_log [4][$];

  always @(negedge clk_sys) begin
    if (div4_last && pair_log_on) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        pair_log[q].push_back(int'(tx_pair[q]));
      end
    end
    if (div4_last && monitor_on) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        for (int half = 0; half < 2; half++) begin
          take_slot(q, 2 * int'(tx_pair[q]) + half, tx_valid[q][2*half +: 2], tx_data[q][256*half +: 256]);
        end
      end
    end
  end

  function automatic void take_slot(int q, int s, logic [1:0] valid, logic [255:0] data);
    lane_decode_t lane;
    if (s >= NUM_SLOTS) begin
      fail($sformatf("port %0d: tx_pair %0d", q, s / 2));
      return;
    end
    if ($isunknown(valid) || valid == 2'b10) begin
      fail($sformatf("port %0d slot %0d: lane valid bits %b", q, s, valid));
      return;
    end
    for (int i = 0; i < LANES; i++) begin
      if (!valid[i]) continue;
      lane = decode_lane(data[128*i +: 128]);
      if (lane.kind == LANE_AIS) continue;
      if (lane.kind != LANE_WORD) begin
        fail($sformatf("port %0d slot %0d: lane %0d holds neither a framer word nor AIS", q, s, i));
        continue;
      end
      if (lane.port != q || lane.slot != expected_source[q][s]) begin
        fail($sformatf("port %0d slot %0d: word of port %0d slot %0d, expected slot %0d", q, s, lane.port, lane.slot,
                       expected_source[q][s]));
        continue;
      end
      if (last_seq[q][s] >= 0) begin
        if (lane.seq <= last_seq[q][s]) begin
          fail($sformatf("port %0d slot %0d: seq %0d after %0d (repeated or stale word)", q, s, lane.seq, last_seq[q][s]));
        end else begin
          skipped_words[q][s] += lane.seq - last_seq[q][s] - 1;
        end
      end
      last_seq[q][s] = lane.seq;
      words_seen[q]++;
    end
  endfunction

  function automatic void clear_tracking();
    for (int q = 0; q < NUM_PORTS; q++) begin
      words_seen[q] = 0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        last_seq[q][s] = -1;
        skipped_words[q][s] = 0;
      end
    end
  endfunction

  // Configuration

  orewa_config shadow;

  task automatic write_row(int t);
    write_ok(map_lo(t), shadow.map[t][31:0]);
    write_ok(16'(map_lo(t) + 4), shadow.map[t][63:32]);
  endtask

  task automatic write_masks();
    for (int q = 0; q < NUM_PORTS; q++) begin
      write_ok(port_reg(q, REG_MASK_SHADOW), shadow.mask[q][31:0]);
      write_ok(port_reg(q, REG_MASK_SHADOW + 1), shadow.mask[q][63:32]);
      write_ok(port_reg(q, REG_MASK_SHADOW + 2), {16'h0, shadow.mask[q][79:64]});
    end
  endtask

  task automatic commit();
    logic [31:0] data;
    int polls;
    write_ok(ADDR_COMMIT, 32'h1);
    polls = 0;
    do begin
      read_ok(ADDR_COMMIT, data);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 400);
    if (data[1:0] != 2'b00) fail("commit still pending after 400 polls");
  endtask

  // Row t carries ingress slot source[t] of every port to egress slot t of
  // the same port
  task automatic program_map(int source [NUM_SLOTS]);
    for (int t = 0; t < NUM_SLOTS; t++) begin
      for (int q = 0; q < NUM_PORTS; q++) shadow.connect(t, q, source[t], q, t);
      write_row(t);
    end
    for (int q = 0; q < NUM_PORTS; q++) shadow.mask[q] = '1;
    write_masks();
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) expected_source[q][s] = source[s];
    end
    commit();
  endtask

  task automatic program_straight_map();
    int source [NUM_SLOTS];
    foreach (source[t]) source[t] = t;
    program_map(source);
  endtask

  // Slot cycles of the egress ports
  task automatic tx_cycles(int count);
    repeat (count) begin
      wait (tx_pair[0] == 6'd0);
      wait (tx_pair[0] == 6'd1);
    end
  endtask

  // Bring-up: alignment, reset release, post-reset fill

  task automatic wait_fill();
    logic [31:0] data;
    int polls;
    read_expect(map_lo(0), NO_CONNECTION[31:0]);
    polls = 0;
    do begin
      read_ok(ADDR_COMMIT, data);
      polls++;
    end while (data[2] && polls < 200);
    if (data[2]) fail("post-reset fill still running");
  endtask

  task automatic bring_up();
    sys_edges(8);
    send_align(edge_count + 2);
    s_axi_aresetn = 1'b1;
    rx_rst_n = '1;
    sys_edges(SYS_RESET_CYCLES);
    @(negedge clk_sys);
    sys_rst_n = 1'b1;
    mframe_on = 1;
    shadow.clear();
    wait_fill();
  endtask

  // Core reset of the minimum length, released at a clk_sys negedge
  task automatic core_reset();
    @(negedge clk_sys);
    sys_rst_n = 1'b0;
    monitor_on = 0;
    sys_edges(SYS_RESET_CYCLES);
    @(negedge clk_sys);
    sys_rst_n = 1'b1;
    shadow.clear();
  endtask

  // Tests

  // SEQ_ERRORS past 1024: every error period loses framing once and frames
  // again CAPTURE_SPACING words later, so each error is taken at the
  // alignment that follows it
  localparam int ERROR_PERIODS = 1040;

  task automatic test_errors();
    int seq_errors;
    int realigns;
    bring_up();
    tx_cycles(1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_expect(port_reg(p, REG_SEQ_ERRORS), 32'h0, 32'hFFFF);
      read_expect(port_reg(p, REG_REALIGNS), 32'h1, 32'hFFFF);
      errors_sent[p] = 0;
      error_periods[p] = ERROR_PERIODS;
    end
    wait (error_periods[0] == 0 && error_periods[1] == 0 && error_periods[2] == 0 && error_periods[3] == 0);
    note("error periods sent");
    tx_cycles(1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_counter(p, REG_SEQ_ERRORS, seq_errors);
      read_counter(p, REG_REALIGNS, realigns);
      note($sformatf("port %0d: %0d errors sent, SEQ_ERRORS %0d, REALIGNS %0d", p, errors_sent[p], seq_errors, realigns));
      if (errors_sent[p] != ERROR_PERIODS) fail($sformatf("port %0d: %0d errors sent", p, errors_sent[p]));
      if (seq_errors != errors_sent[p]) begin
        fail($sformatf("port %0d: SEQ_ERRORS %0d after %0d errors", p, seq_errors, errors_sent[p]));
      end
      if (realigns != 1 + errors_sent[p]) begin
        fail($sformatf("port %0d: REALIGNS %0d after %0d losses of alignment", p, realigns, errors_sent[p]));
      end
      read_expect(port_reg(p, REG_PORT_STATUS), 32'h2, 32'h2);
    end
  endtask

  // SEQ_ERRORS past 256 errors within one alignment: each error period
  // loses framing on the word after its frame marker, before the read side
  // can align on it, so all errors of the burst reach SEQ_ERRORS at the one
  // alignment after it
  localparam int BURST_PERIODS = 300;

  task automatic test_burst();
    int seq_errors;
    int realigns;
    bring_up();
    tx_cycles(1);
    error_word_at = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_expect(port_reg(p, REG_SEQ_ERRORS), 32'h0, 32'hFFFF);
      read_expect(port_reg(p, REG_REALIGNS), 32'h1, 32'hFFFF);
      errors_sent[p] = 0;
      error_periods[p] = BURST_PERIODS;
    end
    wait (error_periods[0] == 0 && error_periods[1] == 0 && error_periods[2] == 0 && error_periods[3] == 0);
    note("error bursts sent");
    tx_cycles(1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_counter(p, REG_SEQ_ERRORS, seq_errors);
      read_counter(p, REG_REALIGNS, realigns);
      note($sformatf("port %0d: %0d errors sent, SEQ_ERRORS %0d, REALIGNS %0d", p, errors_sent[p], seq_errors, realigns));
      if (errors_sent[p] != BURST_PERIODS) fail($sformatf("port %0d: %0d errors sent", p, errors_sent[p]));
      if (seq_errors != errors_sent[p]) begin
        fail($sformatf("port %0d: SEQ_ERRORS %0d after %0d errors", p, seq_errors, errors_sent[p]));
      end
      if (realigns < 2 || realigns > 1 + errors_sent[p]) begin
        fail($sformatf("port %0d: REALIGNS %0d after a burst of %0d losses of alignment", p, realigns, errors_sent[p]));
      end
      read_expect(port_reg(p, REG_PORT_STATUS), 32'h2, 32'h2);
    end
  endtask

  // Words skipped after a long wait: three slot cycles of 40 div2 cycles
  // leave slots 40 to 79 unvisited for 200 div2 cycles, about 291 words, so
  // their first visits skip two or three lapped words each. The map carries
  // ingress slots 40 to 79 through rows 0 to 39 to egress slots 0 to 39,
  // which every short slot cycle reaches, so every word that the read side
  // delivers leaves, and the gaps at the egress ports are the skipped words.
  task automatic test_lapping();
    int source [NUM_SLOTS];
    int dropped_before [4];
    int dropped_after [4];
    longint skipped;
    longint largest;
    bring_up();
    foreach (source[t]) source[t] = (t + NUM_SLOTS / 2) % NUM_SLOTS;
    program_map(source);
    tx_cycles(2);
    clear_tracking();
    monitor_on = 1;
    tx_cycles(2);
    for (int p = 0; p < NUM_PORTS; p++) read_counter(p, REG_DROPPED, dropped_before[p]);
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) skipped_words[q][s] = 0;
    end
    short_cycles_left = 3;
    wait (short_cycles_left == 0);
    note("three short slot cycles");
    tx_cycles(8);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_counter(p, REG_DROPPED, dropped_after[p]);
      skipped = 0;
      largest = 0;
      for (int s = 0; s < NUM_SLOTS / 2; s++) begin
        skipped += skipped_words[p][s];
        if (skipped_words[p][s] > largest) largest = skipped_words[p][s];
      end
      note($sformatf("port %0d: DROPPED %0d to %0d, %0d words skipped at the egress, at most %0d in one slot", p,
                     dropped_before[p], dropped_after[p], skipped, largest));
      if (dropped_after[p] - dropped_before[p] != skipped) begin
        fail($sformatf("port %0d: DROPPED grew by %0d, %0d words were skipped", p, dropped_after[p] - dropped_before[p],
                       skipped));
      end
      if (largest < 2) fail($sformatf("port %0d: no slot skipped two words at once", p));
      for (int s = NUM_SLOTS / 2; s < NUM_SLOTS; s++) begin
        if (last_seq[p][s] < 0) fail($sformatf("port %0d slot %0d: no traffic seen", p, s));
      end
    end
  endtask

  // tx_pair after a core reset release: 0 until the pipeline is out of
  // reset, then counting up by one at every div4 edge, the same on all four
  // ports. The first multiframe pulse may move the free-running counter
  // once, back to pair 0.
  function automatic void pair_log_check(string name);
    int previous;
    bit counting;
    int moves;
    counting = 0;
    moves = 0;
    previous = 0;
    for (int i = 0; i < pair_log[0].size(); i++) begin
      int pair;
      pair = pair_log[0][i];
      for (int q = 1; q < NUM_PORTS; q++) begin
        if (pair_log[q][i] != pair) begin
          fail($sformatf("%s: tx_pair_%0d = %0d while tx_pair_0 = %0d", name, q, pair_log[q][i], pair));
        end
      end
      if (!counting) begin
        if (pair == 1 && previous == 0) counting = 1;
        else if (pair != 0) fail($sformatf("%s: tx_pair %0d at div4 edge %0d after the release", name, pair, i));
      end else if (pair == 0 && previous != NUM_SLOTS / 2 - 1) begin
        moves++;
        if (moves > 1) fail($sformatf("%s: tx_pair went from %0d to 0 a second time, at div4 edge %0d", name, previous, i));
      end else if (pair != (previous + 1) % (NUM_SLOTS / 2)) begin
        fail($sformatf("%s: tx_pair went from %0d to %0d at div4 edge %0d after the release", name, previous, pair, i));
      end
      previous = pair;
    end
    if (!counting) fail($sformatf("%s: tx_pair never counted after the release", name));
  endfunction

  task automatic start_pair_log();
    for (int q = 0; q < NUM_PORTS; q++) begin
      pair_log[q].delete();
    end
    pair_log_on = 1;
  endtask

  // The slot delay line after a core reset in mid-traffic: twice, released
  // one div2 cycle apart, so that each of the two div2 cycles of a div4
  // cycle is the one that tx_pair takes
  task automatic test_slots();
    bring_up();
    program_straight_map();
    tx_cycles(3);
    for (int round = 0; round < 2; round++) begin
      wait (chip_slot == 40);
      @(negedge clk_sys);
      sys_rst_n = 1'b0;
      sys_edges(SYS_RESET_CYCLES + 2 * round);
      @(negedge clk_sys);
      start_pair_log();
      sys_rst_n = 1'b1;
      repeat (3 * NUM_SLOTS / 2) @(posedge div4_last);
      pair_log_on = 0;
      pair_log_check($sformatf("core reset %0d", round));
      wait_fill();
      program_straight_map();
      tx_cycles(3);
    end
  endtask

  // A core reset of the minimum length across a divider alignment hold: the
  // pulse falls at divider count 3, so the hold adds three clk_sys cycles and
  // the reset sees three div4 edges and six div2 edges. The block must come
  // out of it as from any other core reset.
  task automatic test_reset_hold();
    longint div4_edge;
    int div2_inside;
    int div4_inside;
    int value;
    bring_up();
    program_straight_map();
    tx_cycles(2);
    clear_tracking();
    monitor_on = 1;
    tx_cycles(2);

    // pulse sampled three edges after div4 edge D, reset from just after D
    // for 16 clk_sys cycles
    do sys_edges(1); while (!div4_last);
    div4_edge = edge_count;
    align_edge = div4_edge + 3;
    sys_rst_n = 1'b0;
    monitor_on = 0;
    div2_inside = 0;
    div4_inside = 0;
    repeat (SYS_RESET_CYCLES) begin
      @(posedge clk_sys);
      if (div2_next) div2_inside++;
      if (div4_next) div4_inside++;
    end
    #(DRIVE_DELAY_NS);
    note($sformatf("core reset from clk_sys edge %0d to %0d, with %0d div4 and %0d div2 edges", div4_edge,
                   div4_edge + SYS_RESET_CYCLES, div4_inside, div2_inside));
    if (div4_inside != 3) fail($sformatf("the core reset saw %0d div4 edges, not the 3 of a hold", div4_inside));
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (tx_valid[q] !== 4'h0 || tx_pair[q] !== 6'd0) begin
        fail($sformatf("port %0d: tx_valid %b, tx_pair %0d at the end of the core reset", q, tx_valid[q], tx_pair[q]));
      end
    end
    start_pair_log();
    sys_rst_n = 1'b1;
    shadow.clear();

    // the first access after the release, then the state that the reset cleared
    read_expect(ADDR_SCRATCH, 32'h0);
    write_ok(ADDR_SCRATCH, 32'h5EED_0038);
    read_expect(ADDR_SCRATCH, 32'h5EED_0038);
    read_expect(ADDR_COMMIT_COUNT, 32'h0, 32'hFFFF);
    wait_fill();
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int i = 0; i < 6; i++) read_expect(port_reg(q, i), 32'h0);
    end

    // every slot AIS until the first commit
    foreach (expected_source[q, s]) expected_source[q][s] = -1;
    clear_tracking();
    monitor_on = 1;
    tx_cycles(3);
    pair_log_on = 0;
    pair_log_check("core reset across a divider hold");
    for (int q = 0; q < NUM_PORTS; q++) begin
      read_counter(q, REG_DROPPED, value);
      if (value > MAX_DROPPED_PER_ALIGNMENT || value % 2 != 0) begin
        fail($sformatf("port %0d: DROPPED %0d after the first alignment", q, value));
      end
      read_expect(port_reg(q, REG_SEQ_ERRORS), 32'h0, 32'hFFFF);
      read_expect(port_reg(q, REG_REALIGNS), 32'h1, 32'hFFFF);
      read_expect(port_reg(q, REG_PORT_STATUS), 32'h2, 32'h2);
    end

    // traffic again
    program_straight_map();
    tx_cycles(2);
    clear_tracking();
    tx_cycles(3);
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (words_seen[q] < 3 * NUM_SLOTS) begin
        fail($sformatf("port %0d: %0d words in three slot cycles after the reset", q, words_seen[q]));
      end
    end
  endtask

  // Contexts left from before a core reset. The write count restarts at 0,
  // so the first alignment after the reset meets contexts that may lie far
  // behind it, and a visit in flight at the alignment must deliver and count
  // nothing. Each port first puts all its contexts on one write count W (an
  // alignment on the slot 0 word of count W, with framing lost ten words
  // later), and then the core reset comes. W is 300 or 340, so that a visit
  // decided on an old context would find one or three of its words lapped.
  // Each port then frames on a slot 0 word taken in a chosen clk_sys cycle
  // of a div4 cycle, so that over two rounds each W meets the alignment at
  // every clk_sys phase.
  task automatic set_contexts(int p, int target);
    int first;
    wait (framer_slot[p] == 40);
    first = framer_seq[p] + 1;
    frames_off[p] = 1'b0;
    wait_multiframe(p, first + target / NUM_SLOTS);
    wrong_at[p] = target % NUM_SLOTS;
    wait_multiframe(p, first + target / NUM_SLOTS + 1);
    wrong_at[p] = 10;
    frames_off[p] = 1'b1;
    wait (wrong_at[p] < 0);
  endtask

  task automatic test_contexts();
    int targets [4] = '{300, 340, 300, 340};
    int quarters [2][4] = '{'{0, 0, 2, 2}, '{1, 1, 3, 3}};
    int value;
    frames_off = '1;
    bring_up();
    for (int round = 0; round < 2; round++) begin
      if (round > 0) begin
        frames_off = '1;
        core_reset();
        wait_fill();
      end
      fork
        set_contexts(0, targets[0]);
        set_contexts(1, targets[1]);
        set_contexts(2, targets[2]);
        set_contexts(3, targets[3]);
      join
      for (int p = 0; p < NUM_PORTS; p++) begin
        read_expect(port_reg(p, REG_SEQ_ERRORS), 32'h1, 32'hFFFF);
        read_expect(port_reg(p, REG_REALIGNS), 32'h2, 32'hFFFF);
      end
      core_reset();
      sys_edges(20);
      for (int p = 0; p < NUM_PORTS; p++) frame_hunt[p] = 1 + quarters[round][p];
      wait_fill();
      wait (frame_hunt[0] == 0 && frame_hunt[1] == 0 && frame_hunt[2] == 0 && frame_hunt[3] == 0);
      div2_edges(3 * NUM_SLOTS);
      for (int p = 0; p < NUM_PORTS; p++) begin
        read_counter(p, REG_DROPPED, value);
        note($sformatf("round %0d port %0d: DROPPED %0d after the first alignment", round, p, value));
        if (value > MAX_DROPPED_PER_ALIGNMENT || value % 2 != 0) begin
          fail($sformatf("port %0d: DROPPED %0d after the first alignment, expected an even count of at most %0d", p, value,
                         MAX_DROPPED_PER_ALIGNMENT));
        end
        read_expect(port_reg(p, REG_SEQ_ERRORS), 32'h0, 32'hFFFF);
        read_expect(port_reg(p, REG_REALIGNS), 32'h1, 32'hFFFF);
        read_expect(port_reg(p, REG_PORT_STATUS), 32'h2, 32'h2);
      end
    end
  endtask

  // A scan window in which clk_sys does not pulse. In shift every rx_clk is
  // replaced by clk_sys, so no flop may move, and the words that the framers
  // send meanwhile are never taken. The window spans exactly one multiframe
  // of rx_clk edges, so the slot sequence that the write side sees goes on
  // unbroken: nothing is lapped, no error is counted and traffic resumes.
  localparam int PAUSE_WORDS = NUM_SLOTS;

  task automatic test_scan_pause();
    int counts_before [4][3];
    int counts_after [4][3];
    longint seen [4];
    bring_up();
    program_straight_map();
    tx_cycles(2);
    clear_tracking();
    monitor_on = 1;
    tx_cycles(2);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < 3; i++) read_counter(p, REG_DROPPED + i, counts_before[p][i]);
    end

    // clk_sys held low first, then shift entered and left while every
    // rx_clk is low, so that the rx clock mux makes no edge of its own
    @(negedge clk_sys);
    sys_hold = 1;
    #(sys_period);
    @(negedge rx_clk[0]);
    #(DRIVE_DELAY_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (PAUSE_WORDS) @(negedge rx_clk[0]);
    #(DRIVE_DELAY_NS);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(sys_period);
    sys_hold = 0;
    note($sformatf("scan window of %0d rx_clk cycles with clk_sys held", PAUSE_WORDS));

    for (int q = 0; q < NUM_PORTS; q++) seen[q] = words_seen[q];
    tx_cycles(4);
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int i = 0; i < 3; i++) read_counter(p, REG_DROPPED + i, counts_after[p][i]);
      note($sformatf("port %0d: DROPPED %0d, SEQ_ERRORS %0d, REALIGNS %0d after the window", p, counts_after[p][0],
                     counts_after[p][1], counts_after[p][2]));
      if (counts_after[p] != counts_before[p]) begin
        fail($sformatf("port %0d: DROPPED, SEQ_ERRORS, REALIGNS went from %0d %0d %0d to %0d %0d %0d over the scan window",
                       p, counts_before[p][0], counts_before[p][1], counts_before[p][2], counts_after[p][0],
                       counts_after[p][1], counts_after[p][2]));
      end
      read_expect(port_reg(p, REG_PORT_STATUS), 32'h2, 32'h2);
      if (words_seen[p] - seen[p] < 3 * NUM_SLOTS) begin
        fail($sformatf("port %0d: %0d words after the scan window", p, words_seen[p] - seen[p]));
      end
    end
  endtask

  // Watchdog

  real watchdog_ns = 40000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("orewa_more_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", sys_period));
    void'($urandom(7));
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_period[p] = RX_PERIOD_NS;
      // in phase for the scan window, which switches the rx clock muxes
      rx_phase[p] = (test_name == "scanpause") ? 0.3 : $urandom_range(0, 1000) * RX_PERIOD_NS / 1000.0;
      rx_data[p] = '0;
      rx_slot[p] = '0;
      framer_slot[p] = $urandom_range(0, 79);
    end
    shadow = new();
    clear_tracking();
    foreach (expected_source[q, s]) expected_source[q][s] = s;
    note($sformatf("test %s, clk_sys %0.4f ns", test_name, sys_period));

    case (test_name)
      "errors": test_errors();
      "burst": test_burst();
      "lapping": test_lapping();
      "slots": test_slots();
      "resethold": test_reset_hold();
      "contexts": test_contexts();
      "scanpause": test_scan_pause();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
