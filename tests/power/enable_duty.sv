// Load enable duty of register banks over a bench run, as a second top

`define PORT_DUTY(P) \
  initial begin \
    lanes_first[P] = 0; lanes_after[P] = 0; sys_cycles[P] = 0; \
    context_loads[P] = 0; context_any[P] = 0; hold_loads[P] = 0; \
    shadow_loads[P] = 0; active_loads[P] = 0; dropped_loads[P] = 0; div2_cycles[P] = 0; \
  end \
  always @(posedge orewa_tb.dut.u_port``P.u_align.clk_sys) begin \
    sys_cycles[P] += 1; \
    lanes_first[P] += orewa_tb.dut.u_port``P.u_align.first_half === 1'b1; \
    lanes_after[P] += orewa_tb.dut.u_port``P.u_align.after_first === 1'b1; \
  end \
  always @(posedge orewa_tb.dut.u_port``P.u_align.clk_div2) begin \
    automatic int writes = 0; \
    div2_cycles[P] += 1; \
    if (orewa_tb.dut.u_port``P.u_align.load_pipe[1] === 1'b1) begin \
      writes = CONTEXTS; \
    end else if (orewa_tb.dut.u_port``P.u_align.writeback_s3 === 1'b1 && orewa_tb.dut.u_port``P.u_align.keep_s3 === 1'b1 \
                 && orewa_tb.dut.u_port``P.u_align.index_s3 < CONTEXTS) begin \
      writes = 1; \
    end \
    context_loads[P] += writes; \
    context_any[P] += writes > 0; \
    dropped_loads[P] += orewa_tb.dut.u_port``P.u_align.div2_rst_q !== 1'b1 || orewa_tb.dut.u_port``P.u_align.keep_s3 === 1'b1; \
    hold_loads[P] += orewa_tb.dut.u_port``P.u_egress.slot_e1[0] === 1'b0; \
    shadow_loads[P] += orewa_tb.dut.u_port``P.u_egress.div2_rst_q !== 1'b1 || orewa_tb.dut.u_port``P.u_egress.mask_write !== 3'b000; \
    active_loads[P] += orewa_tb.dut.u_port``P.u_egress.div2_rst_q !== 1'b1 || orewa_tb.dut.u_port``P.u_egress.commit_e0 === 1'b1; \
  end

module orewa_enable_duty;
  localparam int PORTS = 4;
  localparam int CONTEXTS = 40;

  // Partition banks
  longint sys_cycles [PORTS];
  longint div2_cycles [PORTS];
  longint lanes_first [PORTS];
  longint lanes_after [PORTS];
  longint context_loads [PORTS];
  longint context_any [PORTS];
  longint dropped_loads [PORTS];
  longint hold_loads [PORTS];
  longint shadow_loads [PORTS];
  longint active_loads [PORTS];

  `PORT_DUTY(0)
  `PORT_DUTY(1)
  `PORT_DUTY(2)
  `PORT_DUTY(3)

  // Top banks, each TSI page taken as one bank
  longint tsi_cycles [2][PORTS];
  longint ingress_flag_loads [PORTS][2];
  longint egress_flag_loads [PORTS][2];
  longint written_loads [PORTS][2];

  for (genvar t = 0; t < PORTS; t++) begin : g_tsi
    initial begin
      tsi_cycles[0][t] = 0;
      tsi_cycles[1][t] = 0;
      for (int page = 0; page < 2; page++) begin
        ingress_flag_loads[t][page] = 0;
        egress_flag_loads[t][page] = 0;
        written_loads[t][page] = 0;
      end
    end

    always @(posedge orewa_tb.dut.u_switch.g_ingress[t].u_tsi.clk_div2) begin
      tsi_cycles[0][t] += 1;
      if (orewa_tb.dut.u_switch.g_ingress[t].u_tsi.write_enable_q === 1'b1) begin
        ingress_flag_loads[t][orewa_tb.dut.u_switch.g_ingress[t].u_tsi.write_page_q] += 1;
      end
    end

    always @(posedge orewa_tb.dut.u_switch.g_egress[t].u_tsi.clk_div2) begin
      tsi_cycles[1][t] += 1;
      if (orewa_tb.dut.u_switch.g_egress[t].u_tsi.row_live_q === 1'b1) begin
        egress_flag_loads[t][orewa_tb.dut.u_switch.g_egress[t].u_tsi.row_page_q[1]] += 1;
      end
      if (orewa_tb.dut.u_switch.g_egress[t].u_tsi.row_live_q === 1'b1
          || orewa_tb.dut.u_switch.g_egress[t].u_tsi.row_first_q[1] === 1'b1) begin
        written_loads[t][orewa_tb.dut.u_switch.g_egress[t].u_tsi.row_page_q[1]] += 1;
      end
    end
  end

  longint top_cycles = 0;
  longint protect_loads = 0;
  longint staging_loads = 0;
  longint wdata_loads = 0;
  longint address_loads = 0;

  always @(posedge orewa_tb.dut.u_switch.u_protect.clk_div2) begin
    top_cycles += 1;
    protect_loads += orewa_tb.dut.u_switch.u_protect.rst_q !== 1'b1 || orewa_tb.dut.u_switch.u_protect.override_write === 1'b1;
    staging_loads += orewa_tb.dut.u_switch.u_map.access_start === 1'b1 && orewa_tb.dut.u_switch.u_map.access_write === 1'b1
                     && orewa_tb.dut.u_switch.u_map.access_high === 1'b0;
    wdata_loads += orewa_tb.dut.u_axi_slave.w_take === 1'b1;
    address_loads += orewa_tb.dut.u_axi_slave.ar_take === 1'b1 || orewa_tb.dut.u_axi_slave.aw_take === 1'b1;
  end

  function automatic void report(string bank, string clock, longint loads, longint cycles);
    $display("DUTY\t%s\t%s\t%0d\t%0d", bank, clock, loads, cycles);
  endfunction

  final begin
    automatic longint sum_sys = 0, sum_div2 = 0;
    automatic longint first = 0, after = 0, context_sum = 0, context_hits = 0, dropped = 0, hold = 0, shadow = 0, active = 0;
    automatic longint ingress_cycles = 0, egress_cycles = 0, ingress_flags = 0, egress_flags = 0, written = 0;
    for (int p = 0; p < PORTS; p++) begin
      sum_sys += sys_cycles[p];
      sum_div2 += div2_cycles[p];
      first += lanes_first[p];
      after += lanes_after[p];
      context_sum += context_loads[p];
      context_hits += context_any[p];
      dropped += dropped_loads[p];
      hold += hold_loads[p];
      shadow += shadow_loads[p];
      active += active_loads[p];
    end
    report("u_align.lane0_capture", "clk_sys", first, sum_sys);
    report("u_align.lane0_hold", "clk_sys", first, sum_sys);
    report("u_align.lane1_hold", "clk_sys", first, sum_sys);
    report("u_align.lane1_capture", "clk_sys", after, sum_sys);
    report("u_align.context_base[c]", "clk_div2", context_sum, sum_div2 * CONTEXTS);
    report("u_align.context_base (any context)", "clk_div2", context_hits, sum_div2);
    report("u_align.dropped_count", "clk_div2", dropped, sum_div2);
    report("u_egress.hold_data", "clk_div2", hold, sum_div2);
    report("u_egress.shadow_mask (any word)", "clk_div2", shadow, sum_div2);
    report("u_egress.active_mask", "clk_div2", active, sum_div2);
    for (int t = 0; t < PORTS; t++) begin
      ingress_cycles += 2 * tsi_cycles[0][t];
      egress_cycles += 2 * tsi_cycles[1][t];
      for (int page = 0; page < 2; page++) begin
        ingress_flags += ingress_flag_loads[t][page];
        egress_flags += egress_flag_loads[t][page];
        written += written_loads[t][page];
      end
    end
    report("u_tsi.flags (ingress, one page)", "clk_div2", ingress_flags, ingress_cycles);
    report("u_tsi.flags (egress, one page)", "clk_div2", egress_flags, egress_cycles);
    report("u_tsi.written (one page)", "clk_div2", written, egress_cycles);
    report("u_protect.table_q", "clk_div2", protect_loads, top_cycles);
    report("u_map.staging", "clk_div2", staging_loads, top_cycles);
    report("u_axi_slave.reg_wdata", "clk_div2", wdata_loads, top_cycles);
    report("u_axi_slave.reg_addr", "clk_div2", address_loads, top_cycles);
  end
endmodule
