// Four-state reset testbench of orewa_xc: no control output unknown after reset
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_SYS_HALF = 0.44445;
  localparam real RX_CLK_HALF = 0.61065;
  localparam int ALIGN_CYCLES = 8;
  localparam int RESET_CYCLES = 17;
  localparam int SLOT_CYCLE_SYS = 160;
  localparam int SETTLE_CYCLES = 3 * SLOT_CYCLE_SYS;
  localparam int CHECK_CYCLES = SLOT_CYCLE_SYS;

  logic clk_sys = 1'b0;
  logic [3:0] rx_clk = '0;
  logic sys_rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic [3:0] rx_rst_n = '0;
  logic div_align_pulse = 1'b0;

  // Control outputs
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [1:0] s_axi_rresp;
  wire [5:0] tx_pair [4];
  wire [3:0] tx_valid [4];
  wire [55:0] scan_out;

  // Data outputs, not checked
  wire [31:0] s_axi_rdata;
  wire [511:0] tx_data [4];

  orewa_xc dut (
    .clk_sys(clk_sys),
    .sys_rst_n(sys_rst_n),
    .mframe_pulse(1'b0),
    .div_align_pulse(div_align_pulse),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_data_0(128'd0),
    .rx_slot_0(7'd0),
    .rx_frame_0(1'b0),
    .rx_fail_0(1'b0),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_data_1(128'd0),
    .rx_slot_1(7'd0),
    .rx_frame_1(1'b0),
    .rx_fail_1(1'b0),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_data_2(128'd0),
    .rx_slot_2(7'd0),
    .rx_frame_2(1'b0),
    .rx_fail_2(1'b0),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_3(128'd0),
    .rx_slot_3(7'd0),
    .rx_frame_3(1'b0),
    .rx_fail_3(1'b0),
    .tx_data_0(tx_data[0]),
    .tx_pair_0(tx_pair[0]),
    .tx_valid_0(tx_valid[0]),
    .tx_data_1(tx_data[1]),
    .tx_pair_1(tx_pair[1]),
    .tx_valid_1(tx_valid[1]),
    .tx_data_2(tx_data[2]),
    .tx_pair_2(tx_pair[2]),
    .tx_valid_2(tx_valid[2]),
    .tx_data_3(tx_data[3]),
    .tx_pair_3(tx_pair[3]),
    .tx_valid_3(tx_valid[3])
  );

  // Clocks, the framer clocks each on a phase of its own
  always #(CLK_SYS_HALF) clk_sys = ~clk_sys;

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(0.13 * (port + 1));
      forever #(RX_CLK_HALF) rx_clk[port] = ~rx_clk[port];
    end
  end

  // Control outputs by index, with their names for the report. scan_out is
  // left out: outside shift it carries the last flop of each chain, often a
  // datapath flop with no reset, and the scan flush judges it in shift.
  localparam int CONTROL_COUNT = 15;
  string control_name [CONTROL_COUNT] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
    "tx_pair_0", "tx_pair_1", "tx_pair_2", "tx_pair_3",
    "tx_valid_0", "tx_valid_1", "tx_valid_2", "tx_valid_3"};

  function automatic logic control_unknown(int index);
    case (index)
      0: return $isunknown(s_axi_awready);
      1: return $isunknown(s_axi_wready);
      2: return $isunknown(s_axi_bvalid);
      3: return $isunknown(s_axi_bresp);
      4: return $isunknown(s_axi_arready);
      5: return $isunknown(s_axi_rvalid);
      6: return $isunknown(s_axi_rresp);
      7, 8, 9, 10: return $isunknown(tx_pair[index - 7]);
      default: return $isunknown(tx_valid[index - 11]);
    endcase
  endfunction

  // Clock gate outputs: the top's div2 and div4 gates and the three gates of
  // each partition. From the end of the alignment wait on, each is sampled
  // in both phases of clk_sys, must never be unknown, and must rise once
  // every 1 (clk_sys), 2 (div2) or 4 (div4) clk_sys cycles in the window in
  // which the control outputs are checked. A netlist keeps each gate under
  // its flattened, escaped instance name.
  localparam int GATE_COUNT = 14;
  string gate_name [GATE_COUNT] = '{
    "u_div2_gate",
    "u_div4_gate",
    "g_port[0].u_sys_gate",
    "g_port[0].u_div2_gate",
    "g_port[0].u_div4_gate",
    "g_port[1].u_sys_gate",
    "g_port[1].u_div2_gate",
    "g_port[1].u_div4_gate",
    "g_port[2].u_sys_gate",
    "g_port[2].u_div2_gate",
    "g_port[2].u_div4_gate",
    "g_port[3].u_sys_gate",
    "g_port[3].u_div2_gate",
    "g_port[3].u_div4_gate"};
  int gate_period [GATE_COUNT] = '{2, 4, 1, 2, 4, 1, 2, 4, 1, 2, 4, 1, 2, 4};
  wire [GATE_COUNT-1:0] gate_out;
`ifdef OREWA_NETLIST
  assign gate_out[0] = dut.\u_clocking.u_div2_gate.u_gate .GCLK;
  assign gate_out[1] = dut.\u_clocking.u_div4_gate.u_gate .GCLK;
  assign gate_out[2] = dut.\u_clocking.g_port[0].u_sys_gate.u_gate .GCLK;
  assign gate_out[3] = dut.\u_clocking.g_port[0].u_div2_gate.u_gate .GCLK;
  assign gate_out[4] = dut.\u_clocking.g_port[0].u_div4_gate.u_gate .GCLK;
  assign gate_out[5] = dut.\u_clocking.g_port[1].u_sys_gate.u_gate .GCLK;
  assign gate_out[6] = dut.\u_clocking.g_port[1].u_div2_gate.u_gate .GCLK;
  assign gate_out[7] = dut.\u_clocking.g_port[1].u_div4_gate.u_gate .GCLK;
  assign gate_out[8] = dut.\u_clocking.g_port[2].u_sys_gate.u_gate .GCLK;
  assign gate_out[9] = dut.\u_clocking.g_port[2].u_div2_gate.u_gate .GCLK;
  assign gate_out[10] = dut.\u_clocking.g_port[2].u_div4_gate.u_gate .GCLK;
  assign gate_out[11] = dut.\u_clocking.g_port[3].u_sys_gate.u_gate .GCLK;
  assign gate_out[12] = dut.\u_clocking.g_port[3].u_div2_gate.u_gate .GCLK;
  assign gate_out[13] = dut.\u_clocking.g_port[3].u_div4_gate.u_gate .GCLK;
`else
  assign gate_out[0] = dut.u_clocking.u_div2_gate.u_gate.GCLK;
  assign gate_out[1] = dut.u_clocking.u_div4_gate.u_gate.GCLK;
  assign gate_out[2] = dut.u_clocking.g_port[0].u_sys_gate.u_gate.GCLK;
  assign gate_out[3] = dut.u_clocking.g_port[0].u_div2_gate.u_gate.GCLK;
  assign gate_out[4] = dut.u_clocking.g_port[0].u_div4_gate.u_gate.GCLK;
  assign gate_out[5] = dut.u_clocking.g_port[1].u_sys_gate.u_gate.GCLK;
  assign gate_out[6] = dut.u_clocking.g_port[1].u_div2_gate.u_gate.GCLK;
  assign gate_out[7] = dut.u_clocking.g_port[1].u_div4_gate.u_gate.GCLK;
  assign gate_out[8] = dut.u_clocking.g_port[2].u_sys_gate.u_gate.GCLK;
  assign gate_out[9] = dut.u_clocking.g_port[2].u_div2_gate.u_gate.GCLK;
  assign gate_out[10] = dut.u_clocking.g_port[2].u_div4_gate.u_gate.GCLK;
  assign gate_out[11] = dut.u_clocking.g_port[3].u_sys_gate.u_gate.GCLK;
  assign gate_out[12] = dut.u_clocking.g_port[3].u_div2_gate.u_gate.GCLK;
  assign gate_out[13] = dut.u_clocking.g_port[3].u_div4_gate.u_gate.GCLK;
`endif

  // Bank and macro gates: the TSI and map macros' gates and each
  // partition's ring read gates. Their enables come from
  // registers that the resets clear, so from the settle point on each
  // output must be known in both phases of clk_sys, whether it rises or not.
  localparam int BANK_GATE_COUNT = 18;
  string bank_gate_name [BANK_GATE_COUNT] = '{
    "u_switch.g_ingress[0].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_ingress[1].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_ingress[2].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_ingress[3].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_egress[0].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_egress[1].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_egress[2].u_tsi.u_ram.u_clock_gate",
    "u_switch.g_egress[3].u_tsi.u_ram.u_clock_gate",
    "u_switch.u_map.g_bank[0].u_bank.u_clock_gate",
    "u_switch.u_map.g_bank[1].u_bank.u_clock_gate",
    "u_port0.u_ring_low.u_read_gate",
    "u_port0.u_ring_high.u_read_gate",
    "u_port1.u_ring_low.u_read_gate",
    "u_port1.u_ring_high.u_read_gate",
    "u_port2.u_ring_low.u_read_gate",
    "u_port2.u_ring_high.u_read_gate",
    "u_port3.u_ring_low.u_read_gate",
    "u_port3.u_ring_high.u_read_gate"};
  wire [BANK_GATE_COUNT-1:0] bank_gate_out;
  int bank_gate_unknown [BANK_GATE_COUNT];
`ifdef OREWA_NETLIST
  assign bank_gate_out[0] = dut.\u_switch.g_ingress[0].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[1] = dut.\u_switch.g_ingress[1].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[2] = dut.\u_switch.g_ingress[2].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[3] = dut.\u_switch.g_ingress[3].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[4] = dut.\u_switch.g_egress[0].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[5] = dut.\u_switch.g_egress[1].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[6] = dut.\u_switch.g_egress[2].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[7] = dut.\u_switch.g_egress[3].u_tsi.u_ram.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[8] = dut.\u_switch.u_map.g_bank[0].u_bank.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[9] = dut.\u_switch.u_map.g_bank[1].u_bank.u_clock_gate.u_gate .GCLK;
  assign bank_gate_out[10] = dut.u_port0.\u_ring_low.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[11] = dut.u_port0.\u_ring_high.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[12] = dut.u_port1.\u_ring_low.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[13] = dut.u_port1.\u_ring_high.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[14] = dut.u_port2.\u_ring_low.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[15] = dut.u_port2.\u_ring_high.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[16] = dut.u_port3.\u_ring_low.u_read_gate.u_gate .GCLK;
  assign bank_gate_out[17] = dut.u_port3.\u_ring_high.u_read_gate.u_gate .GCLK;
`else
  assign bank_gate_out[0] = dut.u_switch.g_ingress[0].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[1] = dut.u_switch.g_ingress[1].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[2] = dut.u_switch.g_ingress[2].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[3] = dut.u_switch.g_ingress[3].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[4] = dut.u_switch.g_egress[0].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[5] = dut.u_switch.g_egress[1].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[6] = dut.u_switch.g_egress[2].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[7] = dut.u_switch.g_egress[3].u_tsi.u_ram.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[8] = dut.u_switch.u_map.g_bank[0].u_bank.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[9] = dut.u_switch.u_map.g_bank[1].u_bank.u_clock_gate.u_gate.GCLK;
  assign bank_gate_out[10] = dut.u_port0.u_ring_low.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[11] = dut.u_port0.u_ring_high.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[12] = dut.u_port1.u_ring_low.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[13] = dut.u_port1.u_ring_high.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[14] = dut.u_port2.u_ring_low.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[15] = dut.u_port2.u_ring_high.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[16] = dut.u_port3.u_ring_low.u_read_gate.u_gate.GCLK;
  assign bank_gate_out[17] = dut.u_port3.u_ring_high.u_read_gate.u_gate.GCLK;
`endif

  // The gates of one clock must also be in step at every sample: the
  // top's and the four partitions' div2 gates rise in the same clk_sys
  // cycle, and so do the div4 gates and the four clk_sys gates, through
  // the re-alignment in the settle time as well.
  localparam int GROUP_COUNT = 3;
  string group_name [GROUP_COUNT] = '{"clk_sys", "div2", "div4"};
  int group_period [GROUP_COUNT] = '{1, 2, 4};
  int gate_out_of_step [GROUP_COUNT];

  bit gate_watch = 1'b0;
  bit gate_count_on = 1'b0;
  int gate_unknown [GATE_COUNT];
  int gate_rises [GATE_COUNT];
  logic [GATE_COUNT-1:0] gate_last;

  initial begin
    for (int index = 0; index < GATE_COUNT; index++) begin
      gate_unknown[index] = 0;
      gate_rises[index] = 0;
    end
    for (int index = 0; index < BANK_GATE_COUNT; index++) begin
      bank_gate_unknown[index] = 0;
    end
    for (int group = 0; group < GROUP_COUNT; group++) begin
      gate_out_of_step[group] = 0;
    end
    wait (gate_watch);
    gate_last = gate_out;
    forever begin
      @(clk_sys);
      #0.2;
      for (int index = 0; index < GATE_COUNT; index++) begin
        if ($isunknown(gate_out[index])) begin
          gate_unknown[index]++;
        end else if (gate_count_on && gate_out[index] === 1'b1 && gate_last[index] === 1'b0) begin
          gate_rises[index]++;
        end
      end
      for (int index = 0; index < BANK_GATE_COUNT; index++) begin
        if (gate_count_on && $isunknown(bank_gate_out[index])) begin
          bank_gate_unknown[index]++;
        end
      end
      for (int group = 0; group < GROUP_COUNT; group++) begin
        logic first_value;
        bit first_seen;
        bit differs;
        first_seen = 1'b0;
        differs = 1'b0;
        for (int index = 0; index < GATE_COUNT; index++) begin
          if (gate_period[index] != group_period[group] || $isunknown(gate_out[index])) continue;
          if (!first_seen) begin
            first_value = gate_out[index];
            first_seen = 1'b1;
          end else if (gate_out[index] !== first_value) begin
            differs = 1'b1;
          end
        end
        if (differs) begin
          gate_out_of_step[group]++;
        end
      end
      gate_last = gate_out;
    end
  end

  // Sequence from an unknown start: one div_align_pulse with every reset
  // held, then all resets released together after the minimum sys_rst_n
  // length, and a second div_align_pulse half way to the settle point.
  // From the settle point every control output is sampled on each clk_sys
  // falling edge for one slot cycle.
  real release_time;
  real known_from [CONTROL_COUNT];
  int unknown_samples [CONTROL_COUNT];

  initial begin
    int failures;
    int gate_failures;
    int bank_failures;
    repeat (4) @(posedge clk_sys);

    // Divider alignment with every reset held
    // +skip_align leaves the divider unaligned, a bad case for the gate check
    @(negedge clk_sys);
    div_align_pulse = !$test$plusargs("skip_align");
    @(negedge clk_sys);
    div_align_pulse = 1'b0;
    repeat (ALIGN_CYCLES) @(negedge clk_sys);
    gate_watch = 1'b1;

    // Resets at the minimum sys_rst_n length, released together
    repeat (RESET_CYCLES) @(negedge clk_sys);
    sys_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    rx_rst_n = '1;
    release_time = $realtime;

    // First known time of each output, and unknowns after the settle point
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      known_from[index] = -1.0;
      unknown_samples[index] = 0;
    end
    for (int cycle = 0; cycle < SETTLE_CYCLES + CHECK_CYCLES; cycle++) begin
      gate_count_on = (cycle >= SETTLE_CYCLES);
      @(negedge clk_sys);
      div_align_pulse = (cycle == SETTLE_CYCLES / 2) && !$test$plusargs("skip_align");
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        if (control_unknown(index)) begin
          known_from[index] = -1.0;
          if (cycle >= SETTLE_CYCLES) begin
            unknown_samples[index]++;
          end
        end else if (known_from[index] < 0.0) begin
          known_from[index] = $realtime - release_time;
        end
      end
    end
    gate_count_on = 1'b0;

    failures = 0;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples after the settle point", control_name[index], unknown_samples[index], CHECK_CYCLES);
        failures++;
      end else begin
        $display("     %s known from %0.1f ns after the release", control_name[index], known_from[index]);
      end
    end
    $display("four-state reset: %0d control outputs, settle point %0d clk_sys cycles after the release, %0d unknown",
      CONTROL_COUNT, SETTLE_CYCLES, failures);

    gate_failures = 0;
    for (int index = 0; index < GATE_COUNT; index++) begin
      if (gate_unknown[index] != 0) begin
        $display("FAIL clock gate %s unknown in %0d samples after the alignment wait", gate_name[index], gate_unknown[index]);
        gate_failures++;
      end else if (gate_rises[index] != CHECK_CYCLES / gate_period[index]) begin
        $display("FAIL clock gate %s rose %0d times in %0d clk_sys cycles, not %0d", gate_name[index], gate_rises[index],
          CHECK_CYCLES, CHECK_CYCLES / gate_period[index]);
        gate_failures++;
      end else begin
        $display("     clock gate %s known after the alignment wait, %0d rises in %0d clk_sys cycles", gate_name[index],
          gate_rises[index], CHECK_CYCLES);
      end
    end
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (gate_out_of_step[group] != 0) begin
        $display("FAIL clock gates of %s out of step in %0d samples after the alignment wait", group_name[group],
          gate_out_of_step[group]);
        gate_failures++;
      end else begin
        $display("     clock gates of %s in step at every sample after the alignment wait", group_name[group]);
      end
    end
    $display("four-state reset: %0d clock gates in %0d clocks, %0d failures (unknown, wrong rate or out of step)", GATE_COUNT,
      GROUP_COUNT, gate_failures);
    bank_failures = 0;
    for (int index = 0; index < BANK_GATE_COUNT; index++) begin
      if (bank_gate_unknown[index] != 0) begin
        $display("FAIL bank gate %s unknown in %0d of %0d samples after the settle point", bank_gate_name[index],
          bank_gate_unknown[index], 2 * CHECK_CYCLES);
        bank_failures++;
      end
    end
    $display("four-state reset: %0d bank and macro gates, %0d unknown after the settle point", BANK_GATE_COUNT,
      bank_failures);
    gate_failures += bank_failures;
    failures += gate_failures;
    if (failures != 0) begin
      $error("FAIL four-state reset");
    end else begin
      $display("PASS four-state reset");
    end
    $finish;
  end

endmodule
