`timescale 1ns / 1fs

// Orewa-XC top-level self-checking testbench
module orewa_tb;

  import orewa_pkg::*;
  import orewa_ref_model::*;

  // Specification numbers
  //   ALIGN_EDGE_DELAY    clk_sys edges from the edge that samples div_align_pulse to the aligned div4 edge
  //   MFRAME_SLOT0_DELAY  clk_sys edges from the edge that samples mframe_pulse to chip slot 0, by divider count
  //   BOUNDARY_DELAY      div2 cycles from chip slot 0 to the slot-cycle boundary B (slot 0 on ing_*)
  //   COMMIT_LEAD         div2 cycles from the COMMIT handshake at the pins to the earliest boundary it can use
  //   TX_SWEEP_LAG        div2 cycles from B to tx_pair 0 of the egress sweep that belongs to B
  //   TSI_DELAY           div2 cycles from an ingress slot cycle to the egress sweep that carries it
  localparam int ALIGN_EDGE_DELAY = 4;
  localparam int MFRAME_SLOT0_DELAY [4] = '{4, 3, 2, 5};
  localparam int BOUNDARY_DELAY = 8;
  localparam int COMMIT_LEAD = 4;
  localparam int TX_SWEEP_LAG = 10;
  localparam int TSI_DELAY = 160;
  localparam int PROTECT_DEADLINE = 8;
  localparam int FAIL_HOLD_WORDS = 128;

  // Minimum reset lengths
  localparam int SYS_RESET_CYCLES = 16;
  localparam int RX_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES = 4;

  localparam real RX_PERIOD_NS = 1.2213;
  localparam real DRIVE_DELAY_NS = 0.05;
  localparam real MIN_EGRESS_GBPS = 103.7;
  localparam int SETTLE_CYCLES = 3;
  localparam int REPORT_LIMIT = 60;

  // Run options
  string test_name = "workload";
  int seed = 1;
  real sys_period = 0.8889;
  int ppm = 0;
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
  int reported = 0;

  int seen_kinds [string];

  // Reports the first few errors of each kind (the message without its numbers)
  function automatic void fail(string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 48; i++) begin
      if (message[i] < "0" || message[i] > "9") kind = {kind, message.substr(i, i)};
    end
    errors++;
    if (!seen_kinds.exists(kind)) seen_kinds[kind] = 0;
    seen_kinds[kind]++;
    if (seen_kinds[kind] <= 3 && reported < REPORT_LIMIT) begin
      $display("[%0t] ERROR %s", $realtime, message);
      reported++;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // Clocks

  initial begin
    #1;
    forever #(sys_period / 2.0) clk_sys = ~clk_sys;
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_clock
    initial begin
      #(1.0 + rx_phase[p]);
      forever #(rx_period[p] / 2.0) rx_clk[p] = ~rx_clk[p];
    end
  end

  bit monitor_on = 0;
  bit check_on = 0;
  real check_from = 1.0e12;

  // Fabric and mapper timebase
  //
  // The bench keeps its own copy of the chip dividers, phased by the
  // div_align_pulse it sends, and does everything at clk_sys negedges
  // (sampling, pulses) or just after an edge (AXI4-Lite inputs), so that
  // nothing races the chip's clk_sys edges.

  longint edge_count = 0;
  longint last_div4 = -1;
  longint next_div4 = -1;
  longint align_edge = -1;
  longint mframe_edge = -1;
  bit div2_next = 0;
  bit div4_next = 0;
  bit div2_last = 0;
  bit div4_last = 0;
  longint div2_count = 0;
  longint div4_count = 0;

  logic snap_awready, snap_wready, snap_bvalid, snap_arready, snap_rvalid;
  logic [1:0] snap_bresp, snap_rresp;
  logic [31:0] snap_rdata;

  int mframe_phase = 0;
  longint slot0_edge = -1;
  int chip_slot = 0;
  longint boundary_div2[$];
  real boundary_time[$];
  bit mframe_on = 0;
  longint mframe_div4_base = 0;
  int mframe_early_left = 0;
  int mframe_early_step = 0;

  always @(posedge clk_sys) begin
    edge_count <= edge_count + 1;
    div2_last <= div2_next;
    div4_last <= div4_next;
    if (div2_next) div2_count <= div2_count + 1;
    if (div4_next) div4_count <= div4_count + 1;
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
      if (last_div4 >= 0 && upcoming - last_div4 < 4) fail("fabric div4 cycle shortened");
      last_div4 = upcoming;
      next_div4 = upcoming + 4;
    end

    // multiframe pulse every 40 div4 cycles at the chosen clk_sys phase
    if (div4_next && mframe_on && ((div4_count + 1 - mframe_div4_base) % 40 == 0)) begin
      mframe_edge = upcoming + mframe_phase;
      if (mframe_early_left > 0) begin
        mframe_div4_base -= mframe_early_step;
        mframe_early_left--;
      end
    end
    mframe_pulse = (mframe_edge == upcoming);
    if (mframe_pulse) slot0_edge = upcoming + MFRAME_SLOT0_DELAY[(upcoming - last_div4) % 4];

    // chip slot counter and slot-cycle boundaries
    if (div2_next) begin
      chip_slot = (chip_slot + 1) % NUM_SLOTS;
      if (upcoming == slot0_edge) chip_slot = 0;
      if (chip_slot == 0 && slot0_edge >= 0) begin
        boundary_div2.push_back(div2_count + 1 + BOUNDARY_DELAY);
        boundary_time.push_back($realtime + sys_period / 2.0 + BOUNDARY_DELAY * 2.0 * sys_period);
        if (boundary_div2.size() > 64) begin
          void'(boundary_div2.pop_front());
          void'(boundary_time.pop_front());
        end
      end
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
    axi_output_watch();

    // no new transfer is taken while the core reset is asserted
    if (div2_next) begin
      core_reset_edges = sys_rst_n ? 0 : core_reset_edges + 1;
      if (core_reset_edges > 2 && s_axi_aresetn) begin
        if (s_axi_arready) fail("s_axi_arready high while sys_rst_n is asserted");
        if ((s_axi_awready || s_axi_wready) && !write_half) fail("write ready high while sys_rst_n is asserted");
      end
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

  // AXI4-Lite outputs change only at div2 edges, so they show its phase
  longint axi_change_edge = -1;
  logic [39:0] axi_outputs_seen = '0;

  function automatic void axi_output_watch();
    logic [39:0] now_outputs;
    now_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                   s_axi_rvalid, s_axi_rresp, s_axi_rdata[31:2]};
    if (monitor_on && now_outputs !== axi_outputs_seen) begin
      if (!div2_last) fail("an AXI4-Lite output changed off the fabric's div2 phase");
      if (axi_change_edge >= 0 && edge_count - axi_change_edge < 2) fail("AXI4-Lite outputs changed twice within one div2 cycle");
      axi_change_edge = edge_count;
    end
    axi_outputs_seen = now_outputs;
  endfunction

  // Framers

  logic [3:0] fail_force = '0;
  int fail_words [4] = '{0, 0, 0, 0};
  int skip_at [4] = '{-1, -1, -1, -1};
  int wrong_at [4] = '{-1, -1, -1, -1};
  int frame_at [4] = '{-1, -1, -1, -1};
  logic [3:0] frames_off = '0;
  int framer_slot [4] = '{0, 0, 0, 0};
  int framer_seq [4] = '{0, 0, 0, 0};
  logic [3:0] framer_started = '0;
  int reset_words [4] = '{0, 0, 0, 0};
  int release_words [4] = '{100, 100, 100, 100};
  logic [3:0] unframed = '0;
  logic [3:0] lost_open = '0;
  real lost_from [4][$];
  real lost_to [4][$];
  real mframe_time [4][4096];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_framer
    always @(negedge rx_clk[p]) begin
      int slot;
      int seq;
      bit lost;
      real sample;
      slot = framer_slot[p];
      seq = framer_seq[p];
      sample = $realtime + rx_period[p] / 2.0;

      // words the write side cannot take: from the third rx_clk edge of
      // rx_rst_n, or from an out-of-sequence slot number, up to the slot 0
      // word that frames the port again (4 or more cycles after the release)
      reset_words[p] = rx_rst_n[p] ? 0 : reset_words[p] + 1;
      release_words[p] = rx_rst_n[p] ? release_words[p] + 1 : 0;
      if (reset_words[p] >= 2) unframed[p] = 1'b1;
      if (skip_at[p] == slot) begin
        skip_at[p] = -1;
        slot++;
        unframed[p] = 1'b1;
      end
      if (unframed[p] && slot == 0 && release_words[p] >= 5 && !frames_off[p]) unframed[p] = 1'b0;
      rx_data[p] = make_lane(p, slot, seq);
      rx_slot[p] = 7'(slot);
      if (wrong_at[p] == slot) begin
        wrong_at[p] = -1;
        rx_slot[p] = 7'((slot + 2) % NUM_SLOTS);
        unframed[p] = 1'b1;
      end
      rx_frame[p] = (slot == 0) && !frames_off[p];
      if (frame_at[p] == slot) begin
        frame_at[p] = -1;
        rx_frame[p] = 1'b1;
        unframed[p] = 1'b1;
      end
      rx_fail[p] = fail_force[p] || (fail_words[p] > 0);
      if (fail_words[p] > 0) fail_words[p]--;

      // runs of words that must never leave as traffic
      lost = rx_fail[p] || unframed[p];
      if (lost && !lost_open[p]) begin
        lost_from[p].push_back(sample);
        lost_to[p].push_back(1.0e12);
        lost_open[p] = 1'b1;
      end else if (!lost && lost_open[p]) begin
        lost_to[p][lost_to[p].size() - 1] = sample - rx_period[p];
        lost_open[p] = 1'b0;
      end
      if (slot == 0 || !framer_started[p]) mframe_time[p][seq % 4096] = $realtime + rx_period[p] / 2.0 - slot * rx_period[p];
      framer_started[p] = 1'b1;
      slot++;
      if (slot >= NUM_SLOTS) begin
        slot = 0;
        seq++;
      end
      framer_slot[p] = slot;
      framer_seq[p] = seq;
    end
  end

  function automatic real send_time(int p, int n, int seq);
    return mframe_time[p][seq % 4096] + n * rx_period[p];
  endfunction

  // Port disturbances (fail, port reset, sequence error), for the checker

  class disturbance;
    int port;
    int kind;            // 0 signal fail, 1 port reset, 2 sequence error
    real start;
    real stop;
  endclass

  disturbance disturbances[$];

  // AXI4-Lite master on the fabric's div2 phase

  longint write_accept_div2 = 0;
  real write_accept_time = 0.0;
  int axi_timeout = 4000;
  bit read_accepted = 0;
  int axi_ready_cycle = -1;
  int axi_response_cycle = -1;
  bit write_half = 0;
  int core_reset_edges = 0;

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data,
                           output logic [1:0] resp, input int order = 0);
    bit aw_done;
    bit w_done;
    bit accepted;
    int waited;
    accepted = 0;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    resp = 2'bxx;
    axi_ready_cycle = -1;
    axi_response_cycle = -1;
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = addr;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
    end
    s_axi_bready = 1'b1;
    forever begin
      div2_edge();
      if (!s_axi_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      if (snap_bvalid) begin
        if (!(aw_done && w_done)) fail($sformatf("write 0x%04h: response before the transfer was accepted", addr));
        axi_response_cycle = waited;
        resp = snap_bresp;
        s_axi_bready = 1'b0;
        write_half = 0;
        return;
      end
      // the slave must have taken address and data at the handshake, so
      // they change to other values as soon as it has passed
      if (s_axi_awvalid && snap_awready) begin
        aw_done = 1;
        write_half = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = ~addr;
        if (axi_ready_cycle < 0) axi_ready_cycle = waited;
      end
      if (s_axi_wvalid && snap_wready) begin
        w_done = 1;
        write_half = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~data;
        if (axi_ready_cycle < 0) axi_ready_cycle = waited;
      end
      if (aw_done && w_done && !accepted) begin
        write_accept_div2 = div2_count;
        write_accept_time = $realtime;
        accepted = 1;
      end
      if (order == 1 && aw_done && !w_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
      end
      if (order == 2 && w_done && !aw_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = addr;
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
    axi_ready_cycle = -1;
    axi_response_cycle = -1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_rready = 1'b1;
    forever begin
      div2_edge();
      if (!s_axi_aresetn) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (snap_rvalid) begin
        if (!ar_done) fail($sformatf("read 0x%04h: data before the address was accepted", addr));
        data = snap_rdata;
        resp = snap_rresp;
        axi_response_cycle = waited;
        s_axi_rready = 1'b0;
        return;
      end
      // a ready is high for one cycle, in answer to a valid
      if (ar_done && snap_arready) fail($sformatf("read 0x%04h: s_axi_arready high after the handshake", addr));
      if (s_axi_arvalid && snap_arready) begin
        ar_done = 1;
        read_accepted = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = ~addr;
        axi_ready_cycle = waited;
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

  // Register addresses

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_SCRATCH = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT = 16'h0010;
  localparam logic [15:0] ADDR_COMMIT_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_PROTECT_STATUS = 16'h0020;

  function automatic logic [15:0] port_reg(int p, int i);
    return 16'(16'h0100 + 16'h40 * p + 4 * i);
  endfunction

  function automatic logic [15:0] override_reg(int n);
    return 16'(16'h0400 + 4 * n);
  endfunction

  function automatic logic [15:0] map_lo(int t);
    return 16'(16'h1000 + 8 * t);
  endfunction

  // Model of what software has written, and of what the chip must apply

  orewa_config shadow;
  orewa_config applied;
  logic [3:0] bridge_set = '0;
  logic [3:0] ingress_set = '0;

  class bench_event;
    int kind;                  // 0 commit, 1 egress bridge, 2 ingress selector
    orewa_config cfg;
    logic [3:0] failed;
    real earliest;
    real latest;
    longint expected_cycle = -1;
    bit at_latest = 0;
    bit must_show = 0;
    bit shown = 0;
    string name;
    longint switched_cycle = -1;
  endclass

  bench_event pending [3][$];

  // Queue changes with a constant index only: Verilator's build of push_back
  // and pop_front on pending[kind], with kind a variable, acted on a stale
  // copy of another element
  function automatic void push_event(int kind, bench_event item);
    case (kind)
      0: pending[0].push_back(item);
      1: pending[1].push_back(item);
      default: pending[2].push_back(item);
    endcase
  endfunction

  function automatic bench_event take_event(int kind);
    bench_event item;
    case (kind)
      0: item = pending[0].pop_front();
      1: item = pending[1].pop_front();
      default: item = pending[2].pop_front();
    endcase
    return item;
  endfunction

  function automatic void clear_events();
    pending[0].delete();
    pending[1].delete();
    pending[2].delete();
  endfunction
  logic [3:0] failed_queued = '0;
  bit protect_visible = 0;

  task automatic write_row(int t);
    write_ok(map_lo(t), shadow.map[t][31:0]);
    write_ok(16'(map_lo(t) + 4), shadow.map[t][63:32]);
  endtask

  task automatic write_mask(int q);
    write_ok(port_reg(q, 0), shadow.mask[q][31:0]);
    write_ok(port_reg(q, 1), shadow.mask[q][63:32]);
    write_ok(port_reg(q, 2), {16'h0, shadow.mask[q][79:64]});
  endtask

  task automatic write_override(int n, logic [2:0] enables);
    write_ok(override_reg(n), {29'h0, enables});
    if (n >= 0 && n < NUM_SLOTS) begin
      shadow.override[n] = enables;
      applied.override[n] = enables;
      for (int i = 0; i < pending[0].size(); i++) begin
        orewa_config held;
        held = pending[0][i].cfg;
        held.override[n] = enables;
      end
    end
  endtask

  // Requests a commit of the shadow model and queues it for the checker
  task automatic request_commit(string name, bit must_show = 1);
    bench_event event_item;
    logic [1:0] resp;
    real issued;
    issued = $realtime;
    unwritten_watch = 0;
    axi_write(ADDR_COMMIT, 32'h1, resp);
    if (resp !== 2'b00) fail($sformatf("commit %s: response %b", name, resp));
    event_item = new();
    event_item.kind = 0;
    event_item.cfg = shadow.copy();
    event_item.earliest = issued;
    event_item.latest = $realtime + 6 * 80 * 2 * sys_period;
    event_item.must_show = must_show;
    event_item.name = name;
    // a COMMIT write that had to wait becomes the request when its wait
    // ends, which its response shows one div2 cycle later
    event_item.expected_cycle = expected_commit_cycle(write_accept_div2 > div2_count - 1 - COMMIT_LEAD ?
                                                      write_accept_div2 : div2_count - 1 - COMMIT_LEAD);
    pending[0].push_back(event_item);
  endtask

  task automatic wait_commit_done();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      read_ok(ADDR_COMMIT, data);
      polls++;
    end while (data[1:0] != 2'b00 && polls < 400);
    if (data[1:0] != 2'b00) fail("commit still pending after 400 polls");
  endtask

  // Signal fail and its protection events
  task automatic start_fail(int p, int words = 0, int slot = -1);
    disturbance item;
    if (slot >= 0) begin
      wait (framer_slot[p] == slot);
    end else begin
      @(negedge rx_clk[p]);
      #(DRIVE_DELAY_NS);
    end
    if (words > 0) fail_words[p] = words;
    else fail_force[p] = 1'b1;

    // the framer puts it on the pin at its next word
    wait (rx_fail[p] === 1'b1);
    item = new();
    item.port = p;
    item.kind = 0;
    item.start = $realtime;
    item.stop = (words > 0) ? $realtime + words * rx_period[p] : 1.0e12;
    disturbances.push_back(item);
    queue_protection(p, item.start, words > 0 ? item.stop : -1.0);
  endtask

  task automatic stop_fail(int p);
    @(negedge rx_clk[p]);
    #(DRIVE_DELAY_NS);
    fail_force[p] = 1'b0;
    foreach (disturbances[i]) begin
      if (disturbances[i].port == p && disturbances[i].kind == 0 && disturbances[i].stop > 1.0e11) begin
        disturbances[i].stop = $realtime;
      end
    end
    queue_release(p, $realtime);
  endtask

  function automatic real slot_cycle_ns();
    return 80.0 * 2.0 * sys_period;
  endfunction

  function automatic void queue_protection(int p, real start, real short_stop);
    bench_event item;
    failed_queued[p] = 1'b1;
    for (int kind = 1; kind <= 2; kind++) begin
      item = new();
      item.kind = kind;
      item.failed = failed_queued;
      item.earliest = start;
      item.latest = start + (kind == 1 ? 3.0 : 4.0) * slot_cycle_ns();
      item.must_show = protect_visible;
      item.name = $sformatf("%s protection, port %0d failed", kind == 1 ? "egress" : "ingress", p);
      item.expected_cycle = expected_protect_cycle(start, kind);
      item.at_latest = 1;
      push_event(kind, item);
    end
    if (short_stop >= 0.0) queue_release(p, short_stop);
  endfunction

  function automatic void queue_release(int p, real stop);
    bench_event item;
    real hold;
    hold = FAIL_HOLD_WORDS * rx_period[p];
    failed_queued[p] = 1'b0;
    for (int kind = 1; kind <= 2; kind++) begin
      item = new();
      item.kind = kind;
      item.failed = failed_queued;
      item.earliest = stop + hold;
      item.latest = stop + hold + (kind == 1 ? 3.0 : 4.0) * slot_cycle_ns();
      item.must_show = protect_visible;
      item.name = $sformatf("%s protection, port %0d recovered", kind == 1 ? "egress" : "ingress", p);
      push_event(kind, item);
    end
  endfunction

  // The latest tx slot cycle in which a protection switch may first show,
  // from the first boundary 8 or more div2 cycles after rx_fail reached the
  // pin. The last boundary recorded can lie up to 8 cycles in the future,
  // because it is recorded at chip slot 0.
  function automatic longint expected_protect_cycle(real start, int kind);
    real deadline;
    if (boundary_div2.size() == 0) return -1;
    deadline = start + PROTECT_DEADLINE * 2.0 * sys_period - 0.01;
    for (int k = -1; k < 4; k++) begin
      real when;
      when = boundary_time[$] + k * slot_cycle_ns();
      if (when >= deadline) begin
        return boundary_div2[$] + 80 * k + TX_SWEEP_LAG + (kind == 2 ? TSI_DELAY : 0);
      end
    end
    return -1;
  endfunction

  function automatic longint expected_commit_cycle(longint accepted);
    if (boundary_div2.size() == 0) return -1;
    for (int k = -2; k < 6; k++) begin
      longint boundary;
      boundary = boundary_div2[$] + 80 * k;
      if (boundary >= accepted + COMMIT_LEAD) return boundary + TSI_DELAY / 2 + TX_SWEEP_LAG;
    end
    return -1;
  endfunction

  // Egress monitor
  //
  // Every change of tx_pair_0 is a new div4 word on all four ports. A slot
  // cycle is the run of pairs 0 to 39, and it is judged when it is complete.

  real hit_until = -1.0;

  logic [5:0] last_pair = '1;
  bit pair_primed = 0;
  longint last_pair_edge = -1;
  int pair_expected = -1;
  logic [1:0] obs_valid [4][80];
  logic [255:0] obs_data [4][80];
  bit [79:0] obs_seen;
  real cycle_time = 0.0;
  longint cycle_div2 = 0;
  int cycles_judged = 0;

  // tx_pair changes only at div4 edges, so it shows the chip's div4 phase
  always @(negedge clk_sys) begin
    if (monitor_on && !pair_primed) begin
      pair_primed = 1;
      last_pair = tx_pair[0];
    end else if (monitor_on && tx_pair[0] !== last_pair) begin
      if (last_pair_edge >= 0 && edge_count - last_pair_edge < 4) begin
        fail($sformatf("tx_pair changed %0d clk_sys cycles after the previous change (div4 shortened)",
                       edge_count - last_pair_edge));
      end
      if (!div4_last) fail("tx_pair changed off the fabric's div4 phase");
      last_pair_edge = edge_count;
      last_pair = tx_pair[0];
      take_pair();
    end else if (!monitor_on) begin
      pair_primed = 0;
      last_pair = '1;
      last_pair_edge = -1;
      pair_expected = -1;
      obs_seen = '0;
    end
  end

  task automatic take_pair();
    int k;
    k = int'(tx_pair[0]);
    for (int q = 1; q < NUM_PORTS; q++) begin
      if (tx_pair[q] !== tx_pair[0]) fail($sformatf("tx_pair_%0d = %0d while tx_pair_0 = %0d", q, tx_pair[q], k));
    end
    if (k >= 40 || $isunknown(tx_pair[0])) begin
      fail($sformatf("tx_pair_0 = %0d", tx_pair[0]));
      return;
    end
    // the slot counter restarts after sys_rst_n and takes its phase from
    // the next mframe_pulse, so tx_pair may jump once while settling
    if (pair_expected >= 0 && k != pair_expected && !in_hit() && $realtime >= check_from) begin
      fail($sformatf("tx_pair_0 went to %0d, expected %0d", k, pair_expected));
    end
    pair_expected = (k + 1) % 40;
    if (k == 0) begin
      if (obs_seen == '1) judge_cycle();
      if (boundary_div2.size() > 0 && $realtime >= check_from && !in_hit() &&
          ((div2_count - TX_SWEEP_LAG - boundary_div2[$]) % 80 + 80) % 80 != 0) begin
        fail($sformatf("tx_pair 0 at div2 cycle %0d, %0d cycles after boundary %0d (expected %0d)", div2_count,
                       div2_count - boundary_div2[$], boundary_div2[$], TX_SWEEP_LAG));
      end
      obs_seen = '0;
      cycle_time = $realtime;
      cycle_div2 = div2_count;
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      obs_valid[q][2*k] = tx_valid[q][1:0];
      obs_data[q][2*k] = tx_data[q][255:0];
      obs_valid[q][2*k+1] = tx_valid[q][3:2];
      obs_data[q][2*k+1] = tx_data[q][511:256];
    end
    obs_seen[2*k] = 1'b1;
    obs_seen[2*k+1] = 1'b1;
  endtask

  // From the release of sys_rst_n until the first commit every egress slot
  // is unwritten, so each valid lane is AIS. While sys_rst_n is asserted
  // tx_valid and tx_pair are 0 once the reset has reached the div4 logic.
  bit unwritten_watch = 0;
  int core_reset_div4 = 0;

  always @(negedge clk_sys) begin
    if (!sys_rst_n) begin
      unwritten_watch = 0;
      if (div4_last) core_reset_div4++;
      if (core_reset_div4 > 3) begin
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (tx_valid[q] !== 4'h0 || tx_pair[q] !== 6'd0) begin
            fail($sformatf("port %0d: tx_valid %b, tx_pair %0d while sys_rst_n is asserted", q, tx_valid[q], tx_pair[q]));
          end
        end
      end
    end else begin
      if (core_reset_div4 > 0) unwritten_watch = 1;
      core_reset_div4 = 0;
    end
    if (unwritten_watch && test_mode === 1'b0) begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (tx_valid[q][lane] !== 1'b0 && tx_data[q][128 * lane +: 128] !== '1) begin
            fail($sformatf("port %0d: lane %0d valid with a word that is not AIS before the first commit (pair %0d)",
                           q, lane, tx_pair[q]));
          end
        end
        if (tx_valid[q][1:0] === 2'b10 || tx_valid[q][3:2] === 2'b10) begin
          fail($sformatf("port %0d: tx_valid %b before the first commit", q, tx_valid[q]));
        end
      end
    end
  end

  function automatic bit in_hit();
    return $realtime < hit_until;
  endfunction

  // Observation classes
  localparam int OBS_AIS = 0;
  localparam int OBS_EMPTY = 1;
  localparam int OBS_TRAFFIC = 2;
  localparam int OBS_BAD = 3;

  int obs_kind [4][80];
  int obs_port [4][80];
  int obs_slot [4][80];
  int obs_seq [4][80];
  int obs_lanes [4][80];

  function automatic void classify(int q, int s);
    lane_decode_t lane0;
    lane_decode_t lane1;
    logic [1:0] valid;
    valid = obs_valid[q][s];
    obs_lanes[q][s] = int'(valid[0]) + int'(valid[1]);
    lane0 = decode_lane(obs_data[q][s][127:0]);
    lane1 = decode_lane(obs_data[q][s][255:128]);
    obs_port[q][s] = -1;
    obs_slot[q][s] = -1;
    obs_seq[q][s] = -1;
    if ($isunknown(valid)) begin
      obs_kind[q][s] = OBS_BAD;
    end else if (lane0.kind == LANE_AIS && lane1.kind == LANE_AIS) begin
      obs_kind[q][s] = OBS_AIS;
    end else if (valid == 2'b00) begin
      obs_kind[q][s] = OBS_EMPTY;
    end else if (valid == 2'b10 || lane0.kind != LANE_WORD) begin
      obs_kind[q][s] = OBS_BAD;
    end else if (valid == 2'b11 && (lane1.kind != LANE_WORD || lane1.port != lane0.port ||
                                    lane1.slot != lane0.slot || lane1.seq != lane0.seq + 1)) begin
      // a bad lane 1 is an error, but lane 0 still tells the source, so
      // that one fault does not hide when a commit or a switch took effect
      obs_kind[q][s] = OBS_BAD;
      obs_port[q][s] = lane0.port;
      obs_slot[q][s] = lane0.slot;
      obs_seq[q][s] = lane0.seq;
    end else begin
      obs_kind[q][s] = OBS_TRAFFIC;
      obs_port[q][s] = lane0.port;
      obs_slot[q][s] = lane0.slot;
      obs_seq[q][s] = lane0.seq;
    end
  endfunction

  function automatic string describe(int q, int s);
    case (obs_kind[q][s])
      OBS_AIS: return $sformatf("AIS (valid %b)", obs_valid[q][s]);
      OBS_EMPTY: return "no valid lane";
      OBS_TRAFFIC: return $sformatf("port %0d slot %0d seq %0d (%0d lanes)", obs_port[q][s], obs_slot[q][s],
                                    obs_seq[q][s], obs_lanes[q][s]);
      default: return $sformatf("bad word, valid %b, data %h", obs_valid[q][s], obs_data[q][s]);
    endcase
  endfunction

  function automatic string describe_expect(egress_expect_t expect_item);
    case (expect_item.kind)
      EXPECT_AIS: return "AIS";
      EXPECT_EMPTY: return "no valid lane";
      default: return $sformatf("port %0d slot %0d", expect_item.port, expect_item.slot);
    endcase
  endfunction

  // Port state over the words of this tx cycle: tolerant (words may turn
  // to AIS or be lost), failed (words must be AIS) or halted (no word may
  // pass)
  logic [3:0] tolerant;
  logic [3:0] failed_strict;
  logic [3:0] halted;

  function automatic void port_states(real now);
    real late;
    real early;
    real hold;
    late = 5.0 * slot_cycle_ns();
    early = 80.0 * 2.0 * sys_period;
    tolerant = '0;
    failed_strict = '0;
    halted = '0;
    foreach (disturbances[i]) begin
      disturbance item = disturbances[i];
      hold = FAIL_HOLD_WORDS * rx_period[item.port];
      if (item.kind != 0) hold += 2.0 * NUM_SLOTS * rx_period[item.port];
      if (now >= item.start && now <= item.stop + hold + late) tolerant[item.port] = 1'b1;
      if (item.kind == 0 && now >= item.start + late && now <= item.stop + early) failed_strict[item.port] = 1'b1;
      if (item.kind == 1 && now >= item.start + late && now <= item.stop + early) halted[item.port] = 1'b1;
    end
    tolerant &= ~failed_strict;
    tolerant &= ~halted;
  endfunction

  function automatic bit fits(egress_expect_t expect_item, int q, int s);
    int kind;
    kind = obs_kind[q][s];
    case (expect_item.kind)
      EXPECT_AIS: return kind == OBS_AIS;
      EXPECT_EMPTY: return obs_valid[q][s] == 2'b00;
      default: begin
        if (halted[expect_item.port]) return kind == OBS_AIS || kind == OBS_EMPTY;
        if ((kind == OBS_TRAFFIC || kind == OBS_BAD) && obs_port[q][s] == expect_item.port &&
            obs_slot[q][s] == expect_item.slot) return 1;
        if ((tolerant[expect_item.port] || in_hit()) && (kind == OBS_AIS || kind == OBS_EMPTY)) return 1;
        return 0;
      end
    endcase
  endfunction

  // Egress trackers
  int track_port [4][80];
  int track_slot [4][80];
  int track_seq [4][80];
  real track_time [4][80];
  bit track_locked [4][80];
  // AIS lane history per egress slot, a ring of the last 40 visits. Fixed
  // arrays instead of queues, because Verilator's queue methods on a
  // variably indexed element can act on a stale copy (see pending[]).
  localparam int PACER_HISTORY = 40;
  int ais_lanes [4][80][PACER_HISTORY];
  int ais_count [4][80];
  int ais_head [4][80];
  longint ais_full_windows [4] = '{0, 0, 0, 0};
  longint lanes_total [4];
  longint lanes_measured [4];
  int cycles_measured = 0;
  int measure_left = 0;
  real measured_ns = 0.0;
  real latency_low = 1.0e9;
  real latency_high = -1.0e9;
  real latency_max = 0.0;
  longint words_checked = 0;
  longint ais_checked = 0;

  task automatic judge_cycle();
    int counts [3];
    int choice [3];
    int best [3];
    int best_mismatches;
    int mismatches;
    int combos;
    orewa_config cfg;
    logic [3:0] bridge;
    logic [3:0] ingress;
    egress_expect_t expect_item;
    egress_expect_t chosen [4][80];
    real now;

    now = cycle_time;
    cycles_judged++;
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) classify(q, s);
    end
    if (!check_on || now < check_from) return;
    port_states(now);
    if (!in_hit()) pair_check();

    // events that may have switched by now, and those that must have
    for (int kind = 0; kind < 3; kind++) begin
      counts[kind] = 0;
      for (int i = 0; i < pending[kind].size(); i++) begin
        if (pending[kind][i].earliest <= now) counts[kind] = i + 1;
      end
    end

    // try the fewest switches first
    best_mismatches = 1 << 30;
    for (int kind = 0; kind < 3; kind++) best[kind] = 0;
    combos = (counts[0] + 1) * (counts[1] + 1) * (counts[2] + 1);
    for (int total = 0; total <= counts[0] + counts[1] + counts[2] && best_mismatches > 0; total++) begin
      for (int c = 0; c < combos && best_mismatches > 0; c++) begin
        choice[0] = c % (counts[0] + 1);
        choice[1] = (c / (counts[0] + 1)) % (counts[1] + 1);
        choice[2] = c / ((counts[0] + 1) * (counts[1] + 1));
        if (choice[0] + choice[1] + choice[2] != total) continue;
        if (!forced_ok(choice, now)) continue;
        state_for(choice, cfg, bridge, ingress);
        mismatches = 0;
        for (int q = 0; q < NUM_PORTS; q++) begin
          for (int s = 0; s < NUM_SLOTS; s++) begin
            expect_item = expect_egress(cfg, q, s, ingress, bridge, failed_strict);
            if (!fits(expect_item, q, s)) mismatches++;
          end
        end
        if (mismatches < best_mismatches) begin
          best_mismatches = mismatches;
          best = choice;
        end
      end
    end

    // take the chosen state
    state_for(best, cfg, bridge, ingress);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < best[kind]; i++) begin
        bench_event item;
        item = take_event(kind);
        item.switched_cycle = cycle_div2;
        item.shown = (now <= item.latest);
        if (item.must_show && now > item.latest) fail($sformatf("%s: never seen at the egress ports", item.name));
        note($sformatf("%s: in effect from the tx slot cycle that starts at div2 cycle %0d%s", item.name, cycle_div2,
                       item.expected_cycle < 0 ? "" : $sformatf(" (%s %0d)", item.at_latest ? "latest" : "expected",
                                                               item.expected_cycle)));
        if (item.expected_cycle >= 0 && item.at_latest && item.shown && cycle_div2 > item.expected_cycle) begin
          fail($sformatf("%s: took effect at div2 cycle %0d, later than %0d", item.name, cycle_div2, item.expected_cycle));
        end else if (item.expected_cycle >= 0 && !item.at_latest && item.shown && item.must_show &&
                     cycle_div2 != item.expected_cycle) begin
          fail($sformatf("%s: took effect at div2 cycle %0d, expected %0d", item.name, cycle_div2, item.expected_cycle));
        end
      end
    end
    applied = cfg;
    bridge_set = bridge;
    ingress_set = ingress;

    if (measure_left > 0) begin
      measured_ns += $realtime - cycle_time;
      cycles_measured++;
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        chosen[q][s] = expect_egress(cfg, q, s, ingress, bridge, failed_strict);
        if (!fits(chosen[q][s], q, s) || obs_kind[q][s] == OBS_BAD) begin
          fail($sformatf("tx cycle at div2 %0d: port %0d slot %0d shows %s, expected %s",
                         cycle_div2, q, s, describe(q, s), describe_expect(chosen[q][s])));
        end
        track(q, s, chosen[q][s]);
      end
      pacer_fit(q);
    end
    if (measure_left > 0) measure_left--;
  endtask

  // An event whose latest cycle has passed must be switched
  function automatic bit forced_ok(int choice [3], real now);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = choice[kind]; i < pending[kind].size(); i++) begin
        if (pending[kind][i].latest < now) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void state_for(int choice [3], output orewa_config cfg,
                                    output logic [3:0] bridge, output logic [3:0] ingress);
    cfg = applied;
    bridge = bridge_set;
    ingress = ingress_set;
    if (choice[0] > 0) cfg = pending[0][choice[0] - 1].cfg;
    if (choice[1] > 0) bridge = pending[1][choice[1] - 1].failed;
    if (choice[2] > 0) ingress = pending[2][choice[2] - 1].failed;
  endfunction

  // A word sent with rx_fail or while the port was not framed never leaves
  // as traffic. After such a run, the first word that leaves is at most the
  // 128-word fail hold plus one multiframe later than the run's end.
  function automatic void recovery_check(int q, int s);
    int p;
    real first;
    real last;
    p = obs_port[q][s];
    for (int lane = 0; lane < obs_lanes[q][s]; lane++) begin
      first = send_time(p, obs_slot[q][s], obs_seq[q][s] + lane);
      for (int i = 0; i < lost_from[p].size(); i++) begin
        if (first >= lost_from[p][i] - 0.01 && first <= lost_to[p][i] + 0.01) begin
          fail($sformatf("port %0d slot %0d: port %0d slot %0d seq %0d was sent during signal fail or unframed",
                         q, s, p, obs_slot[q][s], obs_seq[q][s] + lane));
        end
      end
    end
    if (track_port[q][s] != p || track_slot[q][s] != obs_slot[q][s]) return;
    first = send_time(p, obs_slot[q][s], obs_seq[q][s]);
    last = track_time[q][s];
    for (int i = 0; i < lost_from[p].size(); i++) begin
      if (last < lost_from[p][i] && first > lost_to[p][i] &&
          first > lost_to[p][i] + (FAIL_HOLD_WORDS + NUM_SLOTS + 1) * rx_period[p]) begin
        fail($sformatf("port %0d slot %0d: first word after recovery of port %0d sent %0.1f ns after it, words lost",
                       q, s, p, first - lost_to[p][i]));
      end
    end
  endfunction

  // Words that must never leave as traffic, and whether a later word of the
  // same slot has been seen, so that each check is known to have looked
  localparam int BANNED_LIMIT = 16;
  int banned_port [BANNED_LIMIT];
  int banned_slot [BANNED_LIMIT];
  int banned_seq [BANNED_LIMIT];
  bit banned_passed [BANNED_LIMIT];
  int banned_total = 0;

  function automatic void ban_word(int p, int n, int seq);
    if (banned_total >= BANNED_LIMIT) begin
      fail("too many banned words");
      return;
    end
    banned_port[banned_total] = p;
    banned_slot[banned_total] = n;
    banned_seq[banned_total] = seq;
    banned_passed[banned_total] = 0;
    banned_total++;
  endfunction

  function automatic void banned_check(int q, int s);
    for (int i = 0; i < banned_total; i++) begin
      if (obs_port[q][s] != banned_port[i] || obs_slot[q][s] != banned_slot[i]) continue;
      if (banned_seq[i] >= obs_seq[q][s] && banned_seq[i] < obs_seq[q][s] + obs_lanes[q][s]) begin
        fail($sformatf("port %0d slot %0d: port %0d slot %0d seq %0d left as traffic", q, s, banned_port[i],
                       banned_slot[i], banned_seq[i]));
      end
      if (obs_seq[q][s] > banned_seq[i]) banned_passed[i] = 1;
    end
  endfunction

  // At 40 contexts slots 2m and 2m + 1 are read together, so when both leave
  // as traffic in one slot cycle they carry one multiframe and lane count
  int pair_seq [4][80];
  int pair_lanes [4][80];
  longint pairs_compared = 0;

  function automatic void pair_check();
    int p;
    int n;
    if (ALIGN_CONTEXTS != NUM_SLOTS / 2) return;
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int j = 0; j < NUM_SLOTS; j++) pair_seq[i][j] = -1;
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (obs_kind[q][s] != OBS_TRAFFIC) continue;
        p = obs_port[q][s];
        n = obs_slot[q][s];
        pair_seq[p][n] = obs_seq[q][s];
        pair_lanes[p][n] = obs_lanes[q][s];
      end
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int m = 0; m < NUM_SLOTS; m += 2) begin
        if (pair_seq[i][m] < 0 || pair_seq[i][m + 1] < 0) continue;
        pairs_compared++;
        if (pair_seq[i][m] != pair_seq[i][m + 1] || pair_lanes[i][m] != pair_lanes[i][m + 1]) begin
          fail($sformatf("port %0d slots %0d and %0d: seq %0d (%0d lanes) and seq %0d (%0d lanes) in one slot cycle", i, m,
                         m + 1, pair_seq[i][m], pair_lanes[i][m], pair_seq[i][m + 1], pair_lanes[i][m + 1]));
        end
      end
    end
  endfunction

  // Exact AIS lanes. The pacer's phase against the bench's div2 count is
  // not known, so each port keeps the phases that fit every AIS slot seen
  // since the core reset, and at least one must remain. A phase is a
  // fraction (0 to 5624) and a word offset k (0 to 79), kept as one mask of
  // offsets for each fraction that is still possible. The fit runs once a
  // tx slot cycle, stepping each fraction through the cycle's 80 visits.
  localparam longint PACER_CYCLE_BASE = 1000;
  int pacer_fraction [4][PACER_CYCLES];
  logic [NUM_SLOTS-1:0] pacer_offsets [4][PACER_CYCLES];
  int pacer_left [4] = '{-1, -1, -1, -1};
  int pacer_seen [4][80];

  // The fit is costly while few visits are known, so each port fits once a
  // run, from the first core reset release until the next core reset
  int pacer_fits_left [4] = '{1, 1, 1, 1};

  function automatic void pacer_fit(int q);
    longint newest;
    longint oldest;
    longint newest_rest;
    longint oldest_rest;
    int extra;
    int start;
    int kept;
    bit any;
    logic [NUM_SLOTS-1:0] window;
    logic [NUM_SLOTS-1:0] offsets;
    longint cycle;
    cycle = PACER_CYCLE_BASE + cycle_div2;
    any = 0;
    for (int s = 0; s < NUM_SLOTS; s++) any |= (pacer_seen[q][s] != 0);
    if (!any || (pacer_left[q] < 0 && pacer_fits_left[q] == 0)) begin
      for (int s = 0; s < NUM_SLOTS; s++) pacer_seen[q][s] = 0;
      return;
    end
    if (pacer_left[q] < 0) begin
      pacer_fits_left[q]--;
      for (int fraction = 0; fraction < PACER_CYCLES; fraction++) begin
        pacer_fraction[q][fraction] = fraction;
        pacer_offsets[q][fraction] = '1;
      end
      pacer_left[q] = int'(PACER_CYCLES);
    end

    // with k words more, slot s sits at position start + k among the words
    // of the last 80 cycles, and positions below extra are counted twice
    kept = 0;
    for (int i = 0; i < pacer_left[q]; i++) begin
      newest = pacer_count(cycle, pacer_fraction[q][i]);
      oldest = pacer_count(cycle - NUM_SLOTS, pacer_fraction[q][i]);
      newest_rest = (cycle * PACER_WORDS + pacer_fraction[q][i]) % PACER_CYCLES;
      oldest_rest = ((cycle - NUM_SLOTS) * PACER_WORDS + pacer_fraction[q][i]) % PACER_CYCLES;
      offsets = pacer_offsets[q][i];
      for (int s = 0; s < NUM_SLOTS && offsets != '0; s++) begin
        if (pacer_seen[q][s] != 0) begin
          extra = int'(newest - oldest) - NUM_SLOTS;
          start = int'((newest - 1 - s) % NUM_SLOTS);
          window = (NUM_SLOTS'(1) << extra) - 1;
          window = (window << ((NUM_SLOTS - start) % NUM_SLOTS)) | (window >> (start == 0 ? NUM_SLOTS : start));
          offsets &= (pacer_seen[q][s] == 2) ? window : ~window;
        end
        newest++;
        newest_rest += PACER_WORDS - PACER_CYCLES;
        if (newest_rest >= PACER_CYCLES) begin
          newest++;
          newest_rest -= PACER_CYCLES;
        end
        oldest++;
        oldest_rest += PACER_WORDS - PACER_CYCLES;
        if (oldest_rest >= PACER_CYCLES) begin
          oldest++;
          oldest_rest -= PACER_CYCLES;
        end
      end
      if (offsets != '0) begin
        pacer_fraction[q][kept] = pacer_fraction[q][i];
        pacer_offsets[q][kept] = offsets;
        kept++;
      end
    end
    pacer_left[q] = kept;
    if (kept == 0) begin
      fail($sformatf("port %0d: AIS lanes in the tx cycle at div2 %0d fit no phase of the nominal pacer", q, cycle_div2));
      pacer_left[q] = -1;
    end
    for (int s = 0; s < NUM_SLOTS; s++) pacer_seen[q][s] = 0;
  endfunction

  // Sequence, latency, lane count and pacer checks on one egress slot
  function automatic void track(int q, int s, egress_expect_t expect_item);
    int lanes;
    real latency;
    real normal;
    int low;
    int high;
    int sum;
    bit loose;
    lanes = obs_lanes[q][s];
    loose = in_hit() || (expect_item.kind == EXPECT_TRAFFIC && expect_item.port >= 0 && tolerant[expect_item.port]);

    if (obs_kind[q][s] == OBS_TRAFFIC) begin
      if (track_locked[q][s] && track_port[q][s] == obs_port[q][s] && track_slot[q][s] == obs_slot[q][s]) begin
        if (obs_seq[q][s] <= track_seq[q][s]) begin
          fail($sformatf("port %0d slot %0d: seq %0d after %0d (repeated or stale word)", q, s, obs_seq[q][s], track_seq[q][s]));
        end else if (obs_seq[q][s] != track_seq[q][s] + 1 && !loose) begin
          fail($sformatf("port %0d slot %0d: seq %0d after %0d (lost word)", q, s, obs_seq[q][s], track_seq[q][s]));
        end
      end
      track_port[q][s] = obs_port[q][s];
      track_slot[q][s] = obs_slot[q][s];
      track_seq[q][s] = obs_seq[q][s] + lanes - 1;
      track_time[q][s] = send_time(obs_port[q][s], obs_slot[q][s], track_seq[q][s]);
      track_locked[q][s] = 1;
      lanes_total[q] += lanes;
      if (measure_left > 0) lanes_measured[q] += lanes;
      words_checked += lanes;

      // freshness: the time through the switch is 160 + s - n div2 cycles
      // plus a fixed pipeline, and the ring adds up to one slot cycle
      recovery_check(q, s);
      banned_check(q, s);
      for (int lane = 0; lane < lanes; lane++) begin
        latency = cycle_time + (s / 2) * 4.0 * sys_period - send_time(obs_port[q][s], obs_slot[q][s], obs_seq[q][s] + lane);
        normal = latency - (2 * (s / 2) - obs_slot[q][s]) * 2.0 * sys_period;
        if (latency > latency_max) latency_max = latency;
        if (latency <= 0.0 || latency > 6.0 * slot_cycle_ns()) begin
          fail($sformatf("port %0d slot %0d: word seq %0d is %0.1f ns old", q, s, obs_seq[q][s] + lane, latency));
        end
        if (!in_hit()) begin
          if (normal < latency_low) latency_low = normal;
          if (normal > latency_high) latency_high = normal;
        end
      end
    end else begin
      track_locked[q][s] = 0;
    end

    // AIS lanes from the pacer
    if (obs_kind[q][s] == OBS_AIS && expect_item.kind == EXPECT_AIS && !in_hit()) begin
      ais_checked++;
      if (lanes < 1 || obs_valid[q][s] == 2'b10) begin
        fail($sformatf("port %0d slot %0d: AIS with valid %b", q, s, obs_valid[q][s]));
      end
      pacer_seen[q][s] = lanes;
      ais_lanes[q][s][ais_head[q][s]] = lanes;
      ais_head[q][s] = (ais_head[q][s] + 1) % PACER_HISTORY;
      if (ais_count[q][s] < PACER_HISTORY) ais_count[q][s]++;
      sum = 0;
      for (int w = 1; w <= ais_count[q][s]; w++) begin
        sum += ais_lanes[q][s][(ais_head[q][s] - w + PACER_HISTORY) % PACER_HISTORY];
        pacer_window(w, low, high);
        if (sum < low || sum > high) begin
          fail($sformatf("port %0d slot %0d: %0d AIS lanes in %0d visits, nominal %0d to %0d", q, s, sum, w, low, high));
          ais_count[q][s] = 0;
          break;
        end
      end
      if (ais_count[q][s] == PACER_HISTORY) ais_full_windows[q]++;
    end else begin
      ais_count[q][s] = 0;
    end
  endfunction

  function automatic void reset_trackers();
    for (int q = 0; q < NUM_PORTS; q++) begin
      pacer_left[q] = -1;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        pacer_seen[q][s] = 0;
        track_locked[q][s] = 0;
        track_port[q][s] = -1;
        ais_count[q][s] = 0;
        ais_head[q][s] = 0;
      end
    end
  endfunction

  // Measurement window for the workload figure
  task automatic measure(int cycles);
    foreach (lanes_measured[q]) lanes_measured[q] = 0;
    measured_ns = 0.0;
    cycles_measured = 0;
    wait (tx_pair[0] == 6'd1);
    measure_left = cycles;
    wait (measure_left == 0);
  endtask

  // Slot cycles of the egress ports
  task automatic tx_cycles(int count);
    repeat (count) begin
      wait (tx_pair[0] == 6'd0);
      wait (tx_pair[0] == 6'd1);
    end
  endtask

  // Bring-up: alignment, reset release, fill

  task automatic start_clocks_and_align();
    sys_edges(8);
    send_align(edge_count + 2);
  endtask

  task automatic release_resets();
    logic [31:0] data;
    int polls;
    s_axi_aresetn = 1'b1;
    rx_rst_n = '1;
    sys_edges(SYS_RESET_CYCLES);
    @(negedge clk_sys);
    sys_rst_n = 1'b1;
    mframe_on = 1;
    applied.clear();
    shadow.clear();
    clear_events();
    bridge_set = '0;
    ingress_set = '0;
    reset_trackers();

    // a map read waits for the fill and then returns the no-connection row
    read_expect(map_lo(0), NO_CONNECTION[31:0]);
    polls = 0;
    do begin
      read_ok(ADDR_COMMIT, data);
      polls++;
    end while (data[2] && polls < 200);
    if (data[2]) fail("post-reset fill still running");
    monitor_on = 1;
    check_on = 1;
    check_from = $realtime + SETTLE_CYCLES * slot_cycle_ns();
  endtask

  task automatic bring_up();
    start_clocks_and_align();
    release_resets();
  endtask

  // Core reset alone, at its minimum length, and the first access after it
  task automatic assert_core_reset();
    @(negedge clk_sys);
    check_on = 0;
    monitor_on = 0;
    sys_rst_n = 1'b0;
  endtask

  task automatic core_reset(int cycles, bit access_after = 1);
    assert_core_reset();
    sys_edges(cycles);
    @(negedge clk_sys);
    sys_rst_n = 1'b1;
    after_core_reset(access_after);
  endtask

  task automatic after_core_reset(bit access_after);
    logic [1:0] resp;
    applied.clear();
    shadow.clear();
    clear_events();
    bridge_set = '0;
    ingress_set = '0;
    failed_queued = '0;
    reset_trackers();
    monitor_on = 1;
    check_on = 1;
    check_from = $realtime + SETTLE_CYCLES * slot_cycle_ns();
    if (access_after) begin
      // valid in the first div2 cycle after the release
      axi_write(ADDR_SCRATCH, 32'h5EED_0001, resp);
      if (resp !== 2'b00) fail($sformatf("first write after sys_rst_n: response %b", resp));
      read_expect(ADDR_SCRATCH, 32'h5EED_0001);
    end
  endtask

  // Map builders

  task automatic program_full_map();
    int offset [4];
    int turn;
    int read_addr [4][80];
    for (int q = 0; q < NUM_PORTS; q++) offset[q] = $urandom_range(0, 79);
    turn = $urandom_range(0, 3);
    for (int t = 0; t < NUM_SLOTS; t++) begin
      for (int p = 0; p < NUM_PORTS; p++) read_addr[p][t] = $urandom_range(0, 79);
      for (int q = 0; q < NUM_PORTS; q++) begin
        int p;
        p = (q + t + turn) % NUM_PORTS;
        shadow.connect(t, p, read_addr[p][t], q, (t + offset[q]) % NUM_SLOTS);
      end
    end
    for (int t = 0; t < NUM_SLOTS; t++) write_row(t);
    for (int q = 0; q < NUM_PORTS; q++) begin
      shadow.mask[q] = '1;
      write_mask(q);
    end
  endtask

  // Every ingress slot leaves on its own port and slot
  task automatic program_straight_map();
    for (int t = 0; t < NUM_SLOTS; t++) begin
      for (int q = 0; q < NUM_PORTS; q++) shadow.connect(t, q, t, q, t);
      write_row(t);
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      shadow.mask[q] = '1;
      write_mask(q);
    end
  endtask

  task automatic settle(int cycles);
    tx_cycles(cycles);
  endtask

  // Tests

  task automatic test_workload();
    real gbps;
    real lowest;
    logic [31:0] dropped [4];
    bring_up();
    program_full_map();
    request_commit("full map");
    wait_commit_done();
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_ok(port_reg(p, 7), dropped[p]);
      dropped_check(p, 16'd0, dropped[p][15:0]);
    end
    settle(5);
    measure(24);

    // steady traffic drops nothing and stays aligned
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_expect(port_reg(p, 7), dropped[p], 32'h0000_FFFF);
      read_expect(port_reg(p, 8), 32'h0, 32'h0000_FFFF);
      read_expect(port_reg(p, 9), 32'h1, 32'h0000_FFFF);
      read_expect(port_reg(p, 6), 32'h2, 32'h0000_0003);
    end
    lowest = 1.0e9;
    for (int q = 0; q < NUM_PORTS; q++) begin
      gbps = lanes_measured[q] * 128.0 / measured_ns;
      note($sformatf("egress port %0d: %0d lanes in %0d slot cycles, %0.2f Gb/s", q, lanes_measured[q],
                     cycles_measured, gbps));
      if (gbps < lowest) lowest = gbps;
    end
    $display("FIGURE egress_gbps %0.2f", lowest);
    if (lowest < MIN_EGRESS_GBPS) fail($sformatf("egress rate %0.2f Gb/s below %0.1f", lowest, MIN_EGRESS_GBPS));
  endtask

  task automatic test_ppm();
    bring_up();
    program_full_map();
    request_commit("full map");
    wait_commit_done();
    settle(30);
  endtask

  // R7 and R4: one connection, every other slot AIS from the pacer
  task automatic test_ais();
    bring_up();
    settle(6);
    shadow.connect(17, 1, 3, 2, 40);
    write_row(17);
    // a row whose read address reads nothing writes an empty word
    shadow.connect(23, 0, 100, 0, 1);
    write_row(23);
    for (int q = 0; q < NUM_PORTS; q++) begin
      shadow.mask[q] = '1;
      write_mask(q);
    end
    request_commit("one connection");
    wait_commit_done();
    settle(42);

    // the pacer of every partition is judged over full windows
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (ais_full_windows[q] == 0) fail($sformatf("port %0d: no AIS slot was judged over %0d visits", q, PACER_HISTORY));
    end
  endtask

  // R1, R2, R9 and a mask write racing a commit
  task automatic test_switch();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [1:0] resp;
    bring_up();

    // connections through middle slots 0, 1, 78 and 79, and more
    shadow.connect(0, 0, 10, 1, 20);
    shadow.connect(1, 1, 79, 2, 0);
    shadow.connect(78, 2, 0, 3, 79);
    shadow.connect(79, 3, 5, 0, 3);
    shadow.connect(40, 0, 40, 0, 40);
    shadow.connect(41, 1, 41, 1, 41);
    shadow.connect(2, 2, 2, 2, 2);
    shadow.connect(77, 3, 77, 3, 77);
    // two rows write E_2 slot 30: the higher middle slot wins
    shadow.connect(10, 0, 11, 2, 30);
    shadow.connect(60, 1, 61, 2, 30);
    // multicast of I_2 slot 9
    shadow.connect(50, 2, 9, 0, 9);
    shadow.connect(50, 2, 9, 1, 9);
    foreach (shadow.map[t]) write_row(t);
    for (int q = 0; q < NUM_PORTS; q++) begin
      shadow.mask[q] = '1;
      write_mask(q);
    end
    request_commit("first map");
    wait_commit_done();
    settle(4);

    // R1: move the middle slot 79 connection to 5 and back
    shadow.map[79] = NO_CONNECTION;
    shadow.connect(5, 3, 5, 0, 3);
    write_row(79);
    write_row(5);
    read_ok(ADDR_COMMIT_COUNT, count_before);
    // the same source reaches the same egress slot, so only the count and
    // an unbroken sequence show the commit
    request_commit("move 79 to 5", 0);
    wait_commit_done();
    settle(3);
    read_expect(ADDR_COMMIT_COUNT, 32'(count_before + 1), 32'h0000_FFFF);
    shadow.map[5] = NO_CONNECTION;
    shadow.connect(79, 3, 5, 0, 3);
    write_row(5);
    write_row(79);
    request_commit("move 5 to 79", 0);
    wait_commit_done();
    settle(3);
    read_expect(ADDR_COMMIT_COUNT, 32'(count_before + 2), 32'h0000_FFFF);

    // R2: connect an unconnected egress slot and remove another
    shadow.connect(30, 2, 60, 1, 50);
    shadow.disconnect_egress(0, 1);
    write_row(30);
    write_row(0);
    request_commit("connect port 1 slot 50, remove port 1 slot 20");
    wait_commit_done();
    settle(3);

    // R9: commit accepted in each of the last 8 div2 cycles before a boundary
    for (int offset = 8; offset >= 1; offset--) begin
      longint target;
      if (offset % 2 == 0) shadow.connect(31, 3, 31, 2, 70);
      else shadow.connect(31, 0, 31, 2, 70);
      write_row(31);
      target = boundary_div2[$] + 160 - offset;
      // the handshake comes two div2 edges after the valids rise
      while (div2_count < target - 2) div2_edge();
      request_commit($sformatf("commit %0d cycles before a boundary", offset));
      note($sformatf("commit accepted at div2 cycle %0d, %0d before boundary %0d", write_accept_div2,
                     target + offset - write_accept_div2, target + offset));
      if (write_accept_div2 != target) fail($sformatf("commit handshake at %0d, aimed at %0d", write_accept_div2, target));
      wait_commit_done();
      settle(2);
    end

    // two commits back to back: the second waits for the first
    read_ok(ADDR_COMMIT_COUNT, count_before);
    shadow.connect(35, 0, 35, 1, 35);
    write_row(35);
    request_commit("back to back, first");
    // the shadow is not written in between, so the second changes nothing
    request_commit("back to back, second", 0);
    wait_commit_done();
    settle(3);
    read_expect(ADDR_COMMIT_COUNT, 32'(count_before + 2), 32'h0000_FFFF);

    // again with a map write and reads racing the copy
    read_ok(ADDR_COMMIT_COUNT, count_before);
    shadow.connect(32, 1, 32, 3, 32);
    write_row(32);
    request_commit("copy race, first");
    read_expect(map_lo(32), shadow.map[32][31:0]);
    read_expect(16'(map_lo(32) + 4), shadow.map[32][63:32]);
    shadow.connect(33, 0, 33, 3, 33);
    write_row(33);
    request_commit("copy race, second");
    wait_commit_done();
    settle(3);
    read_expect(ADDR_COMMIT_COUNT, 32'(count_before + 2), 32'h0000_FFFF);
    read_expect(map_lo(33), shadow.map[33][31:0]);

    // a mask write just after the commit request belongs to
    // the next commit
    shadow.connect(34, 2, 34, 1, 34);
    write_row(34);
    request_commit("mask race, commit");
    shadow.mask[1][34] = 1'b0;
    write_mask(1);
    wait_commit_done();
    settle(3);
    read_expect(port_reg(1, 4), 32'hFFFF_FFFF);
    read_expect(port_reg(1, 1), shadow.mask[1][63:32]);
    request_commit("mask race, mask applied");
    wait_commit_done();
    settle(3);
    read_expect(port_reg(1, 4), shadow.mask[1][63:32]);

    // each active mask word after a commit of uneven masks
    for (int q = 0; q < NUM_PORTS; q++) begin
      shadow.mask[q][5 + 7 * q] = 1'b0;
      shadow.mask[q][40 + q] = 1'b0;
      shadow.mask[q][70 + q] = 1'b0;
      write_mask(q);
    end
    request_commit("uneven masks");
    wait_commit_done();
    settle(3);
    for (int q = 0; q < NUM_PORTS; q++) begin
      read_expect(port_reg(q, 3), shadow.mask[q][31:0]);
      read_expect(port_reg(q, 4), shadow.mask[q][63:32]);
      read_expect(port_reg(q, 5), {16'h0, shadow.mask[q][79:64]});
    end
  endtask

  // R3, override priority, switch latency and a short failure
  task automatic test_protect();
    logic [31:0] data;
    bring_up();
    // ingress direction: port 0 slot 7 to port 1 slot 12 (protected),
    // port 0 slot 8 to port 2 slot 9 (not protected)
    shadow.connect(3, 0, 7, 1, 12);
    shadow.connect(4, 0, 8, 2, 9);
    // egress direction: port 2 slot 33 to port 0 slot 7, bridged to port 3
    shadow.connect(5, 2, 33, 0, 7);
    // priority: slot 20 may protect ports 0 and 1
    shadow.connect(6, 2, 50, 0, 20);
    shadow.connect(7, 2, 51, 1, 20);
    shadow.connect(11, 1, 20, 3, 60);
    // traffic on ports 1 and 2 that must never notice
    shadow.connect(8, 1, 1, 2, 1);
    shadow.connect(9, 2, 2, 1, 2);
    foreach (shadow.map[t]) write_row(t);
    for (int q = 0; q < NUM_PORTS; q++) begin
      shadow.mask[q] = '1;
      write_mask(q);
    end
    write_override(7, 3'b001);
    write_override(20, 3'b011);
    request_commit("protection map");
    wait_commit_done();
    settle(3);
    protect_visible = 1;

    // port 0 fails at several phases of the slot cycle
    for (int phase = 0; phase < 3; phase++) begin
      wait (tx_pair[0] == 6'(5 + 13 * phase));
      start_fail(0);
      settle(4);
      read_expect(ADDR_PROTECT_STATUS, 32'h0000_0101, 32'h0000_0F0F);
      stop_fail(0);
      settle(5);
      read_expect(ADDR_PROTECT_STATUS, 32'h0, 32'h0000_0F0F);
    end

    // priority: port 1 alone, then ports 0 and 1
    start_fail(1);
    settle(4);
    start_fail(0);
    settle(4);
    read_expect(ADDR_PROTECT_STATUS, 32'h0000_0303, 32'h0000_0F0F);
    stop_fail(0);
    settle(1);
    stop_fail(1);
    settle(5);

    // a failure of one word is still seen at a boundary
    start_fail(0, 1);
    settle(6);
    read_expect(ADDR_PROTECT_STATUS, 32'h0, 32'h0000_0F0F);

    // with port 3 failed nothing is protected
    protect_visible = 0;
    start_fail(3);
    settle(4);
    start_fail(0);
    settle(5);
    read_expect(ADDR_PROTECT_STATUS, 32'h0000_0909, 32'h0000_0F0F);
    stop_fail(0);
    stop_fail(3);
    settle(5);
  endtask

  // R6 and a slot sequence error
  task automatic test_rxreset();
    disturbance item;
    logic [31:0] data;
    logic [31:0] dropped;
    bring_up();
    program_full_map();
    request_commit("full map");
    wait_commit_done();
    settle(3);
    read_ok(port_reg(3, 7), dropped);
    for (int phase = 0; phase < 3; phase++) begin
      int p;
      logic [31:0] before_reset;
      p = phase;
      read_ok(port_reg(p, 7), before_reset);
      wait (framer_slot[p] == 1 + 38 * phase);
      @(negedge rx_clk[p]);
      #(DRIVE_DELAY_NS);
      item = new();
      item.port = p;
      item.kind = 1;
      item.start = $realtime;
      rx_rst_n[p] = 1'b0;
      repeat (RX_RESET_CYCLES) @(negedge rx_clk[p]);
      #(DRIVE_DELAY_NS);
      rx_rst_n[p] = 1'b1;
      item.stop = $realtime;
      disturbances.push_back(item);
      read_expect(ADDR_ID, ID_VALUE);
      settle(6);
      read_expect(port_reg(p, 9), 32'h2, 32'h0000_FFFF);
      read_expect(port_reg(p, 6), 32'h2, 32'h0000_0003);
      read_ok(port_reg(p, 7), data);
      dropped_check(p, before_reset[15:0], data[15:0]);
    end

    // port reset at its minimum length in each rx_clk cycle around the
    // frame marker, while the slot 0 count crosses to the read side
    for (int phase = 0; phase < 4; phase++) begin
      logic [31:0] before_reset;
      read_ok(port_reg(0, 7), before_reset);
      wait (framer_slot[0] == (78 + phase) % 80);
      @(negedge rx_clk[0]);
      #(DRIVE_DELAY_NS);
      item = new();
      item.port = 0;
      item.kind = 1;
      item.start = $realtime;
      rx_rst_n[0] = 1'b0;
      repeat (RX_RESET_CYCLES) @(negedge rx_clk[0]);
      #(DRIVE_DELAY_NS);
      rx_rst_n[0] = 1'b1;
      item.stop = $realtime;
      disturbances.push_back(item);
      settle(5);
      read_ok(port_reg(0, 7), data);
      dropped_check(0, before_reset[15:0], data[15:0]);
    end
    read_expect(port_reg(0, 9), 32'h6, 32'h0000_FFFF);

    // one skipped slot number on port 3
    item = new();
    item.port = 3;
    item.kind = 2;
    item.start = $realtime;
    skip_at[3] = 45;
    wait (skip_at[3] == -1);
    item.stop = $realtime;
    item.start = $realtime - 2.0 * rx_period[3];
    disturbances.push_back(item);
    settle(6);
    read_expect(port_reg(3, 8), 32'h1, 32'h0000_FFFF);
    read_expect(port_reg(3, 9), 32'h2, 32'h0000_FFFF);
    read_ok(port_reg(3, 7), data);
    dropped_check(3, dropped[15:0], data[15:0]);

    // one skipped slot number on each of ports 0 to 2 in one multiframe
    for (int p = 0; p < 3; p++) skip_at[p] = 12 + 25 * p;
    wait (skip_at[0] == -1 && skip_at[1] == -1 && skip_at[2] == -1);
    for (int p = 0; p < 3; p++) begin
      item = new();
      item.port = p;
      item.kind = 2;
      item.start = $realtime - 2.0 * NUM_SLOTS * rx_period[p];
      item.stop = $realtime;
      disturbances.push_back(item);
    end
    settle(6);
    for (int p = 0; p < 3; p++) read_expect(port_reg(p, 8), 32'h1, 32'h0000_FFFF);
    read_expect(port_reg(0, 9), 32'h7, 32'h0000_FFFF);
    read_expect(port_reg(1, 9), 32'h3, 32'h0000_FFFF);
    read_expect(port_reg(2, 9), 32'h3, 32'h0000_FFFF);

    pair_disturbances();
    misplaced_frame();
    error_counts();
  endtask

  // Status counters of port p: DROPPED, SEQ_ERRORS, REALIGNS
  task automatic read_counters(int p, output logic [15:0] counters [3]);
    logic [31:0] data;
    for (int i = 0; i < 3; i++) begin
      read_ok(port_reg(p, 7 + i), data);
      counters[i] = data[15:0];
    end
  endtask

  // PORT_STATUS of port p over about 200 ns: aligned throughout, and the
  // extended fail level seen at least once
  task automatic watch_fail_status(int p);
    logic [31:0] data;
    bit fail_seen;
    fail_seen = 0;
    repeat (12) begin
      read_ok(port_reg(p, 6), data);
      if (data[1] !== 1'b1) fail($sformatf("port %0d: PORT_STATUS 0x%08h, not aligned during one failed word", p, data));
      if (data[0] === 1'b1) fail_seen = 1;
    end
    if (!fail_seen) fail($sformatf("port %0d: PORT_STATUS never showed the fail level of one failed word", p));
  endtask

  // One slot of a context pair disturbed, its partner not
  task automatic pair_disturbances();
    logic [15:0] start_counts [3];
    logic [15:0] end_counts [3];
    int seq;
    int first_ban;

    program_straight_map();
    request_commit("straight map");
    wait_commit_done();
    settle(3);
    first_ban = banned_total;

    // one failed word on even slot 20: its odd partner of the same
    // multiframe is read in the same pair and leaves as AIS too
    read_counters(0, start_counts);
    seq = framer_seq[0] + (framer_slot[0] > 20 ? 1 : 0);
    start_fail(0, 1, 20);
    ban_word(0, 20, seq);
    ban_word(0, 21, seq);
    watch_fail_status(0);
    settle(5);

    // one failed word on odd slot 41 takes its even partner along
    seq = framer_seq[0] + (framer_slot[0] > 41 ? 1 : 0);
    start_fail(0, 1, 41);
    ban_word(0, 40, seq);
    ban_word(0, 41, seq);
    watch_fail_status(0);
    settle(5);
    read_counters(0, end_counts);
    if (end_counts != start_counts) fail($sformatf("port 0: counters %0d %0d %0d after two failed words, %0d %0d %0d before",
                                                   end_counts[0], end_counts[1], end_counts[2], start_counts[0],
                                                   start_counts[1], start_counts[2]));
    read_expect(port_reg(0, 6), 32'h2, 32'h0000_0003);

    // a wrong slot number on odd slot 45 ends framing, and its even
    // partner, written just before, is never read as traffic
    wait (framer_slot[0] == 44);
    seq = framer_seq[0];
    wrong_at[0] = 45;
    wait (wrong_at[0] == -1);
    add_sequence_error(0);
    ban_word(0, 44, seq);
    ban_word(0, 45, seq);
    settle(6);
    read_counters(0, end_counts);
    if (end_counts[1] != start_counts[1] + 16'd1) fail($sformatf("port 0: SEQ_ERRORS %0d after one wrong slot number, %0d before",
                                                             end_counts[1], start_counts[1]));
    if (end_counts[2] != start_counts[2] + 16'd1) fail($sformatf("port 0: REALIGNS %0d after one wrong slot number, %0d before",
                                                             end_counts[2], start_counts[2]));
    dropped_check(0, start_counts[0], end_counts[0]);
    read_expect(port_reg(0, 6), 32'h2, 32'h0000_0003);

    // every banned word was looked for: a later word of its slot has left
    for (int i = first_ban; i < banned_total; i++) begin
      if (!banned_passed[i]) fail($sformatf("port %0d slot %0d: no word after seq %0d seen", banned_port[i],
                                            banned_slot[i], banned_seq[i]));
    end
  endtask

  // A sequence error ends framing, for the checker: words from two
  // multiframes before it may turn to AIS
  function automatic void add_sequence_error(int p);
    disturbance item;
    item = new();
    item.port = p;
    item.kind = 2;
    item.start = $realtime - 2.0 * NUM_SLOTS * rx_period[p];
    item.stop = $realtime;
    disturbances.push_back(item);
  endfunction

  // DROPPED grows by at most one word a slot at an alignment, and by pairs
  // at 40 contexts
  function automatic void dropped_check(int p, logic [15:0] first, logic [15:0] last);
    if (last < first || last - first > 16'(NUM_SLOTS) ||
        (ALIGN_CONTEXTS == NUM_SLOTS / 2 && (last - first) % 2 != 0)) begin
      fail($sformatf("port %0d: DROPPED went from %0d to %0d at one alignment", p, first, last));
    end
  endfunction

  // A frame marker on a slot other than 0 is a loss of alignment
  task automatic misplaced_frame();
    logic [15:0] start_counts [3];
    logic [15:0] end_counts [3];
    read_counters(0, start_counts);
    frame_at[0] = 7;
    wait (frame_at[0] == -1);
    add_sequence_error(0);
    settle(6);
    read_counters(0, end_counts);
    if (end_counts[1] != start_counts[1] + 16'd1 || end_counts[2] != start_counts[2] + 16'd1) begin
      fail($sformatf("port 0: SEQ_ERRORS %0d and REALIGNS %0d after a frame marker on slot 7, %0d and %0d before",
                     end_counts[1], end_counts[2], start_counts[1], start_counts[2]));
    end
    dropped_check(0, start_counts[0], end_counts[0]);
    read_expect(port_reg(0, 6), 32'h2, 32'h0000_0003);
  endtask

  // Error counts between alignments. With frame markers held back, the
  // write side takes framing at one chosen slot 0 and loses it again at a
  // wrong slot number k words later. SEQ_ERRORS must then hold the errors
  // up to that acquisition if the read side aligned in between, and
  // nothing newer, because the held count changes only when framing is
  // acquired.
  task automatic error_counts();
    logic [15:0] start_counts [3];
    logic [15:0] last_counts [3];
    logic [15:0] counts [3];
    int errors_total;
    int errors_at_acquire;
    int wrong_after [8] = '{1, 1, 1, 1, 2, 3, 4, 5};
    read_counters(0, start_counts);
    last_counts = start_counts;
    errors_total = 0;

    // lose framing and keep the port unframed
    wait (framer_slot[0] == 10);
    frames_off[0] = 1'b1;
    wrong_at[0] = 10;
    wait (wrong_at[0] == -1);
    add_sequence_error(0);
    errors_total++;

    // one frame marker, then a wrong slot number k words later
    foreach (wrong_after[i]) begin
      wait (framer_slot[0] == 79);
      frames_off[0] = 1'b0;
      errors_at_acquire = errors_total;
      wait (framer_slot[0] == 1);
      frames_off[0] = 1'b1;
      wrong_at[0] = wrong_after[i];
      wait (wrong_at[0] == -1);
      add_sequence_error(0);
      errors_total++;
      div2_edges(10);
      read_counters(0, counts);
      note($sformatf("error %0d words after framing: SEQ_ERRORS %0d, REALIGNS %0d", wrong_after[i], counts[1], counts[2]));
      if (counts[2] == last_counts[2] + 16'd1) begin
        if (counts[1] != start_counts[1] + 16'(errors_at_acquire)) begin
          fail($sformatf("port 0: SEQ_ERRORS %0d at an alignment after %0d errors from %0d", counts[1],
                         errors_at_acquire, start_counts[1]));
        end
      end else if (counts[2] == last_counts[2]) begin
        if (counts[1] != last_counts[1]) fail("port 0: SEQ_ERRORS changed without an alignment");
      end else begin
        fail($sformatf("port 0: REALIGNS went from %0d to %0d at one frame marker", last_counts[2], counts[2]));
      end
      last_counts = counts;
    end

    // frame markers again: the next alignment takes every error
    wait (framer_slot[0] == 79);
    frames_off[0] = 1'b0;
    settle(6);
    read_counters(0, counts);
    if (counts[1] != start_counts[1] + 16'(errors_total)) begin
      fail($sformatf("port 0: SEQ_ERRORS %0d after %0d errors from %0d", counts[1], errors_total, start_counts[1]));
    end
    if (counts[2] == last_counts[2]) fail("port 0: no alignment after frame markers came back");
    read_expect(port_reg(0, 6), 32'h2, 32'h0000_0003);
  endtask

  // R10, each reset alone, minimum lengths and resets together
  task automatic test_sysreset();
    logic [31:0] data;
    logic [1:0] resp;
    bring_up();
    program_full_map();
    request_commit("full map");
    wait_commit_done();
    settle(3);

    // s_axi_aresetn alone: traffic goes on, the next access works
    @(negedge clk_sys);
    s_axi_aresetn = 1'b0;
    div2_edges(AXI_RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    axi_write(ADDR_SCRATCH, 32'hA5A5_0001, resp);
    if (resp !== 2'b00) fail($sformatf("first write after s_axi_aresetn: response %b", resp));
    read_expect(ADDR_SCRATCH, 32'hA5A5_0001);
    settle(2);

    // s_axi_aresetn in each div2 cycle of a SCRATCH write: the write may
    // take effect without a response, and the next access works
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] previous;
      logic [31:0] value;
      read_ok(ADDR_SCRATCH, previous);
      value = 32'hB0B0_0000 + offset;
      fork
        axi_write(ADDR_SCRATCH, value, resp);
        begin
          div2_edges(offset);
          s_axi_aresetn = 1'b0;
          div2_edges(AXI_RESET_CYCLES);
          s_axi_aresetn = 1'b1;
        end
      join
      read_ok(ADDR_SCRATCH, data);
      if (data !== previous && data !== value) fail($sformatf("SCRATCH 0x%08h after a cut write of 0x%08h", data, value));
    end

    // sys_rst_n alone in mid-traffic, then the map again
    core_reset(SYS_RESET_CYCLES);
    settle(4);
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_ok(port_reg(p, 7), data);
      dropped_check(p, 16'd0, data[15:0]);
    end
    program_full_map();
    request_commit("full map after core reset");
    wait_commit_done();
    settle(3);

    // a read response left waiting is held through a core reset
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_rready = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!snap_rvalid && waited < 50) begin
        div2_edge();
        if (snap_arready) s_axi_arvalid = 1'b0;
        waited++;
      end
      s_axi_arvalid = 1'b0;
      if (!snap_rvalid) fail("ID read gave no response");
      assert_core_reset();
      sys_edges(SYS_RESET_CYCLES);
      div2_edge();
      if (!snap_rvalid || snap_rdata !== ID_VALUE || snap_rresp !== 2'b00) begin
        fail($sformatf("read response not held through sys_rst_n: rvalid %b data 0x%08h resp %b",
                       snap_rvalid, snap_rdata, snap_rresp));
      end
      s_axi_rready = 1'b1;
      div2_edge();
      s_axi_rready = 1'b0;
      @(negedge clk_sys);
      sys_rst_n = 1'b1;
      after_core_reset(1);
    end
    settle(3);

    // core reset while an accepted read waits for a partition
    read_accepted = 0;
    fork
      begin
        axi_read(port_reg(2, 7), data, resp);
      end
      begin
        wait (read_accepted);
        assert_core_reset();
        sys_edges(SYS_RESET_CYCLES);
        @(negedge clk_sys);
        sys_rst_n = 1'b1;
        after_core_reset(0);
      end
    join
    if (resp !== 2'b10) fail($sformatf("read cut by sys_rst_n: response %b, expected SLVERR", resp));
    if (data !== 32'h0) fail($sformatf("read cut by sys_rst_n: data 0x%08h, expected 0", data));
    read_expect(ADDR_SCRATCH, 32'h0);

    // core reset in each div2 cycle of a partition register write
    for (int offset = 0; offset < 8; offset++) begin
      real released;
      fork
        begin
          axi_write(port_reg(offset % 4, 0), 32'h0000_00FF, resp);
        end
        begin
          div2_edges(offset);
          assert_core_reset();
          sys_edges(SYS_RESET_CYCLES);
          @(negedge clk_sys);
          sys_rst_n = 1'b1;
          released = $realtime;
          after_core_reset(0);
        end
      join
      if (resp !== 2'b00 && resp !== 2'b10) fail($sformatf("write cut by sys_rst_n at %0d: response %b", offset, resp));
      if (write_accept_time > released && resp !== 2'b00) fail($sformatf("write accepted after the reset at %0d: response %b", offset, resp));
      // only a write accepted after the release may stay
      read_expect(port_reg(offset % 4, 0), write_accept_time > released ? 32'hFF : 32'h0);
    end

    // every reset together at its minimum length, from where the seed left things
    sys_edges($urandom_range(0, 200));
    assert_core_reset();
    s_axi_aresetn = 1'b0;
    rx_rst_n = '0;
    sys_edges(SYS_RESET_CYCLES);
    @(negedge clk_sys);
    s_axi_aresetn = 1'b1;
    rx_rst_n = '1;
    sys_rst_n = 1'b1;
    after_core_reset(1);
    settle(4);
    program_full_map();
    request_commit("full map after all resets");
    wait_commit_done();
    settle(4);
  endtask

  // R14: divider alignment at each phase, in mid-traffic
  task automatic test_align();
    logic [31:0] data;
    bit reading;
    bring_up();
    program_full_map();
    request_commit("full map");
    wait_commit_done();
    settle(3);
    reading = 1;
    fork
      begin
        while (reading) begin
          read_expect(ADDR_ID, ID_VALUE);
        end
      end
      begin
        for (int phase = 0; phase < 4; phase++) begin
          longint sample;
          settle(3);
          @(posedge clk_sys);
          #(DRIVE_DELAY_NS);
          sample = edge_count + 2;
          while ((sample - last_div4) % 4 != phase) sample++;
          send_align(sample);
          note($sformatf("div_align_pulse sampled at divider count %0d", phase));
        end
        settle(4);
        reading = 0;
      end
    join

    shift_check();
  endtask

  // Scan shift: both divider muxes pass clk_sys, so the div4 outputs and the
  // div2 AXI4-Lite outputs move at the clk_sys rate. Afterwards the block is
  // aligned and reset again, and the monitors check the divided rates.
  localparam int SHIFT_CYCLES = 64;

  task automatic shift_check();
    logic [5:0] pair_seen;
    int pair_changes;
    int ready_pulses;
    bit ready_last;
    @(negedge clk_sys);
    monitor_on = 0;
    check_on = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_rready = 1'b1;
    pair_seen = tx_pair[0];
    pair_changes = 0;
    ready_pulses = 0;
    ready_last = 0;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_sys);
      if (tx_pair[0] !== pair_seen) pair_changes++;
      pair_seen = tx_pair[0];
      if (s_axi_arready === 1'b1 && ready_last) fail("scan shift: s_axi_arready high for two clk_sys cycles");
      if (s_axi_arready === 1'b1 && !ready_last) ready_pulses++;
      ready_last = (s_axi_arready === 1'b1);
    end
    note($sformatf("scan shift: tx_pair changed %0d times and s_axi_arready rose %0d times in %0d clk_sys cycles",
                   pair_changes, ready_pulses, SHIFT_CYCLES));
    // div4 at its own rate could change tx_pair at most once every 4 cycles
    if (pair_changes <= SHIFT_CYCLES / 4) fail($sformatf("scan shift: tx_pair changed only %0d times in %0d clk_sys cycles",
                                                         pair_changes, SHIFT_CYCLES));
    if (ready_pulses == 0) fail("scan shift: s_axi_arready never rose");
    s_axi_arvalid = 1'b0;
    @(negedge clk_sys);
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axi_rready = 1'b0;

    // back to func: align, reset and traffic again
    sys_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    rx_rst_n = '0;
    sys_edges(8);
    send_align(edge_count + 2);
    release_resets();
    program_full_map();
    request_commit("full map after scan shift");
    wait_commit_done();
    settle(4);
  endtask

  // R15 and R21: the multiframe pulse on the other div4 parity, then moved
  task automatic test_mframe();
    logic [31:0] dropped [4];
    logic [31:0] data;
    mframe_phase = seed % 2;
    bring_up();
    program_full_map();
    request_commit("full map");
    wait_commit_done();
    settle(3);
    for (int move = 0; move < 10; move++) begin
      bit laps;
      bit must_lap;
      // the last moves run on a straight map, so that every word read
      // behind a lapped one shows at the egress ports
      if (move == 8) begin
        program_straight_map();
        request_commit("straight map");
        wait_commit_done();
        settle(3);
      end
      wait (tx_pair[0] == 6'd20);
      // divider counts 0 to 2 load the counter at the same div4 edge, so the
      // first move changes nothing; count 3 loads one div4 cycle later.
      // Pulses 20 and 30 div4 cycles late hold half the slots back by 40
      // and 60 div2 cycles. The oldest unread word of a slot that waits G
      // cycles is 1.455 G - 80 to 1.455 G words old at its visit, so a wait
      // of 140 cycles or more laps it whatever the framer's phase, and a
      // shorter one may.
      laps = (move == 4 || move == 5 || move >= 7);
      must_lap = (move == 5 || move == 7 || move == 9);
      if (laps) begin
        for (int p = 0; p < NUM_PORTS; p++) read_ok(port_reg(p, 7), dropped[p]);
      end
      case (move)
        0: mframe_phase = 2;
        1: mframe_phase = 3;
        2: mframe_div4_base = mframe_div4_base + 10;
        3: mframe_div4_base = mframe_div4_base - 17;
        4: mframe_div4_base = mframe_div4_base + 20;
        5: mframe_div4_base = mframe_div4_base + 30;
        // two div4 cycles late, the counter goes 0, 1, 2, 3, 0: slot 0 comes
        // back while its partner's visit is still in flight
        6: mframe_div4_base = mframe_div4_base + 2;
        // Three slot cycles of 66 div2 cycles leave slots 66 to 79 unvisited
        // for 278 cycles, up to about 405 words, so their visits skip three
        // or four lapped words and read the words behind them.
        7: begin
          mframe_early_step = 7;
          mframe_early_left = 2;
          mframe_div4_base = mframe_div4_base - 7;
        end
        // one short slot cycle of 46 div2 cycles: slots 46 to 79 wait 126
        // cycles and may skip one word
        8: mframe_div4_base = mframe_div4_base - 17;
        // one of 66: slots 66 to 79 wait 146 cycles and skip one or two
        default: mframe_div4_base = mframe_div4_base - 7;
      endcase
      if (move > 0) begin
        hit_until = $realtime + (move == 7 ? 12.0 : 8.0) * slot_cycle_ns();
        latency_low = 1.0e9;
        latency_high = -1.0e9;
      end
      note($sformatf("mframe_pulse moved (%0d)", move));
      settle(move == 7 ? 14 : 10);
      if (laps) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          read_ok(port_reg(p, 7), data);
          note($sformatf("port %0d: DROPPED grew by %0d", p, data[15:0] - dropped[p][15:0]));
          if (must_lap && data[15:0] <= dropped[p][15:0]) begin
            fail($sformatf("port %0d: DROPPED %0d after move %0d, %0d before", p, data[15:0], move, dropped[p][15:0]));
          end
          // both slots of a pair skip the same words, and each counts
          if (ALIGN_CONTEXTS == NUM_SLOTS / 2 && (data[15:0] - dropped[p][15:0]) % 2 != 0) begin
            fail($sformatf("port %0d: DROPPED grew by %0d, an odd number, with paired contexts", p,
                           data[15:0] - dropped[p][15:0]));
          end
        end
      end
    end
  endtask

  // One transfer on an idle slave, with its ready and response cycles
  task automatic timed_read(input logic [15:0] addr, input int first, input int last);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    timing_check($sformatf("read 0x%04h", addr), first, last);
  endtask

  task automatic timed_write(input logic [15:0] addr, input logic [31:0] data, input int first, input int last);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    timing_check($sformatf("write 0x%04h", addr), first, last);
  endtask

  function automatic void timing_check(string name, int first, int last);
    if (axi_ready_cycle != 1) fail($sformatf("%s: ready in cycle %0d, expected 1", name, axi_ready_cycle));
    if (axi_response_cycle < first || axi_response_cycle > last) begin
      fail($sformatf("%s: response in cycle %0d, expected %0d to %0d", name, axi_response_cycle, first, last));
    end
  endfunction

  // Every register, unmapped addresses, channel orders
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] resp;
    logic [1:0] other_resp;
    logic [15:0] unmapped [10] = '{16'h0008, 16'h000C, 16'h0018, 16'h0024, 16'h00FC,
                                  16'h0540, 16'h1280, 16'h2000, 16'h8000, 16'hFFFC};
    bring_up();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_SCRATCH, 32'h0);

    // ready and response cycles of an idle slave
    timed_read(ADDR_ID, 4, 4);
    timed_read(ADDR_SCRATCH, 4, 4);
    timed_read(unmapped[0], 4, 4);
    timed_write(ADDR_SCRATCH, 32'h0, 4, 4);
    timed_read(ADDR_COMMIT_COUNT, 6, 6);
    timed_read(ADDR_PROTECT_STATUS, 6, 6);
    timed_read(override_reg(5), 6, 6);
    timed_write(override_reg(5), 32'h0, 6, 6);
    timed_read(map_lo(7), 8, 8);
    for (int p = 0; p < NUM_PORTS; p++) begin
      timed_read(port_reg(p, 9), 6, 9);
      timed_write(port_reg(p, 2), 32'h0, 6, 9);
    end

    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== 2'b10) fail($sformatf("read of unmapped 0x%04h: response %b", unmapped[i], resp));
      if (data !== 32'h0) fail($sformatf("read of unmapped 0x%04h: data 0x%08h", unmapped[i], data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, resp, i % 3);
      if (resp !== 2'b10) fail($sformatf("write of unmapped 0x%04h: response %b", unmapped[i], resp));
    end

    // write channel orders
    for (int order = 0; order < 3; order++) begin
      axi_write(ADDR_SCRATCH, 32'h1234_0000 + order, resp, order);
      if (resp !== 2'b00) fail($sformatf("SCRATCH write in order %0d: response %b", order, resp));
      read_expect(ADDR_SCRATCH, 32'h1234_0000 + order);
    end

    // a read and a write at once after s_axi_aresetn: the write goes first
    @(negedge clk_sys);
    s_axi_aresetn = 1'b0;
    div2_edges(AXI_RESET_CYCLES);
    s_axi_aresetn = 1'b1;
    div2_edge();
    fork
      axi_write(ADDR_SCRATCH, 32'hCAFE_F00D, resp);
      axi_read(ADDR_SCRATCH, data, other_resp);
    join
    if (resp !== 2'b00 || other_resp !== 2'b00) fail("simultaneous SCRATCH write and read failed");
    if (data !== 32'hCAFE_F00D) fail($sformatf("simultaneous read returned 0x%08h, the write goes first", data));

    // read-only registers keep their value
    axi_write(ADDR_ID, 32'h0, resp);
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_COMMIT, 32'h0, 32'h7);
    read_expect(ADDR_COMMIT_COUNT, 32'h0, 32'hFFFF);
    read_expect(ADDR_PROTECT_STATUS, 32'h0, 32'h0F0F);

    // partition registers
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_ok(port_reg(p, 0), 32'h1111_0000 + p);
      write_ok(port_reg(p, 1), 32'h2222_0000 + p);
      write_ok(port_reg(p, 2), 32'h0000_3330 + p);
      read_expect(port_reg(p, 0), 32'h1111_0000 + p);
      read_expect(port_reg(p, 1), 32'h2222_0000 + p);
      read_expect(port_reg(p, 2), 32'h0000_3330 + p, 32'h0000_FFFF);
      for (int i = 3; i < 6; i++) read_expect(port_reg(p, i), 32'h0);
      read_expect(port_reg(p, 8), 32'h0, 32'hFFFF);
      // the first alignment may drop at most one word a slot
      read_ok(port_reg(p, 7), data);
      dropped_check(p, 16'd0, data[15:0]);
      read_expect(port_reg(p, 9), 32'h1, 32'hFFFF);
      for (int i = 10; i < 16; i++) read_expect(port_reg(p, i), 32'h0);
      shadow.mask[p] = {16'(16'h3330 + p), 32'(32'h2222_0000 + p), 32'(32'h1111_0000 + p)};
    end

    // a read of a partition register never writes it, whatever data the
    // last write left on the bus
    for (int p = 0; p < NUM_PORTS; p++) begin
      write_ok(port_reg(p, 2), 32'h0000_5A5A);
      write_ok(port_reg(p, 0), 32'h1111_0000 + p);
      for (int i = 0; i < 2; i++) begin
        read_expect(port_reg(p, 1), 32'h2222_0000 + p);
        read_expect(port_reg(p, 2), 32'h0000_5A5A, 32'h0000_FFFF);
      end
      write_ok(port_reg(p, 2), 32'h0000_3330 + p);
      write_ok(port_reg(p, 1), 32'h2222_0000 + p);
      for (int i = 0; i < 2; i++) begin
        read_expect(port_reg(p, 0), 32'h1111_0000 + p);
        read_expect(port_reg(p, 2), 32'h0000_3330 + p, 32'h0000_FFFF);
      end
    end

    // override table
    for (int n = 0; n < NUM_SLOTS; n++) write_ok(override_reg(n), 32'(n % 8) | 32'hFFFF_FFF8);
    for (int n = 0; n < NUM_SLOTS; n++) read_expect(override_reg(n), 32'(n % 8));
    for (int n = 0; n < NUM_SLOTS; n++) write_ok(override_reg(n), 32'h0);

    // shadow map window
    for (int t = 0; t < NUM_SLOTS; t++) begin
      shadow.map[t] = {$urandom(), $urandom()};
      write_row(t);
    end
    for (int t = 0; t < NUM_SLOTS; t++) begin
      read_expect(map_lo(t), shadow.map[t][31:0]);
      read_expect(16'(map_lo(t) + 4), shadow.map[t][63:32]);
    end
    // a MAP_LO write alone changes nothing in the bank
    write_ok(map_lo(3), 32'h0BAD_0BAD);
    read_expect(map_lo(3), shadow.map[3][31:0]);
    for (int t = 0; t < NUM_SLOTS; t++) begin
      shadow.map[t] = NO_CONNECTION;
      write_row(t);
    end
    read_expect(ADDR_COMMIT, 32'h0, 32'h7);
  endtask

  // Watchdog

  real watchdog_ns = 60000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    $display("checked %0d traffic words and %0d AIS slots in %0d tx slot cycles", words_checked, ais_checked, cycles_judged);
    $display("traffic lanes by egress port: %0d %0d %0d %0d", lanes_total[0], lanes_total[1], lanes_total[2], lanes_total[3]);
    $display("runs of failed or unframed words by port: %0d %0d %0d %0d", lost_from[0].size(), lost_from[1].size(),
             lost_from[2].size(), lost_from[3].size());
    $display("slot pairs compared %0d, banned words %0d, pacer phases left by port %0d %0d %0d %0d", pairs_compared,
             banned_total, pacer_left[0], pacer_left[1], pacer_left[2], pacer_left[3]);
    if (latency_high > latency_low) begin
      $display("normalized latency %0.2f to %0.2f ns, longest word %0.2f ns", latency_low, latency_high, latency_max);
      if (latency_high - latency_low > slot_cycle_ns() + 8.0 * sys_period) begin
        errors++;
        $display("ERROR latency spread %0.2f ns is more than one slot cycle: a word was stale", latency_high - latency_low);
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < pending[k].size(); i++) begin
        if (pending[k][i].must_show) begin
          errors++;
          $display("ERROR %s: not in effect by the end of the run", pending[k][i].name);
        end
      end
    end
    foreach (seen_kinds[kind]) $display("%8d x %s", seen_kinds[kind], kind);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("orewa_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", sys_period));
    void'($value$plusargs("ppm=%d", ppm));
    void'($urandom(seed));
    for (int p = 0; p < NUM_PORTS; p++) begin
      rx_period[p] = RX_PERIOD_NS * (1.0 - ppm * 1.0e-6);
      rx_phase[p] = $urandom_range(0, 1000) * RX_PERIOD_NS / 1000.0;
      rx_data[p] = '0;
      rx_slot[p] = '0;
      framer_slot[p] = $urandom_range(0, 79);
      framer_seq[p] = 0;
    end
    for (int q = 0; q < NUM_PORTS; q++) begin
      lanes_total[q] = 0;
      lanes_measured[q] = 0;
    end
    shadow = new();
    applied = new();
    reset_trackers();
    obs_seen = '0;
    mframe_phase = $urandom_range(0, 3);
    case (test_name)
      "sysreset": watchdog_ns = 80000.0;
      default: watchdog_ns = 60000.0;
    endcase
    note($sformatf("test %s, seed %0d, clk_sys %0.4f ns, rx %0.6f ns", test_name, seed, sys_period, rx_period[0]));

    case (test_name)
      "workload": test_workload();
      "ppm": test_ppm();
      "ais": test_ais();
      "switch": test_switch();
      "protect": test_protect();
      "rxreset": test_rxreset();
      "sysreset": test_sysreset();
      "align": test_align();
      "mframe": test_mframe();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
