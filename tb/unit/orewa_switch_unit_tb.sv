// Unit testbench of orewa_switch
//
// Simple partition models answer ctl_slot after ING_LATENCY with words that
// name their port, slot and slot cycle. A monitor keeps its own copy of the
// shadow map, the OVERRIDE table and the commit timing rule, builds every
// egress slot cycle from the recorded ingress words and checks egr_* word for
// word, together with ctl_commit and mask_lock. Slot cycles that a moved
// mframe_pulse cuts short cannot be built that way, so a second monitor
// checks every delivered word by the label it carries: a word the partitions
// sent, from a later slot cycle than the last one of that source in that
// egress slot, and during the moves from a source that the map connects
// there. div2 is a flop on clk_sys, as in the top, so it rises a delta after
// the clk_sys registers. Delays are in ns, so run it with a 1ns/1ps time
// scale.
module orewa_switch_unit_tb;

  import orewa_pkg::*;

  localparam logic [63:0] NO_CONNECTION = 64'hFFFF_FFF0_0FFF_FFFF;
  localparam int HISTORY = 16;
  localparam int EGRESS_DELAY = 166;
  localparam int COMMIT_LEAD = 3;
  localparam int FAIL_LEAD = 2;
  localparam int EGRESS_PROTECT_LAG = 6;
  localparam int EGRESS_SLOT_LAG = 13;
  localparam int FILL_CYCLES = 84;
  localparam logic [13:0] ADDR_COMMIT = 14'h004;
  localparam logic [13:0] ADDR_COMMIT_COUNT = 14'h005;
  localparam logic [13:0] ADDR_PROTECT_STATUS = 14'h008;

  // Clocks: div2 rises with every other clk_sys edge, div4 with every fourth.
  // div2 is updated like a register on clk_sys, so div2 logic sees what the
  // clk_sys registers took at the same edge, as it does in the top.
  logic clk_sys = 1'b0;
  logic clk_div2 = 1'b0;
  logic [1:0] sys_count = 2'd0;
  logic div2_phase = 1'b0;
  int unsigned sys_edge = 0;
  int cyc = 0;

  initial begin
    forever begin
      #0.5;
      sys_edge = sys_edge + 1;
      if (sys_edge % 2 == 0) begin
        cyc = cyc + 1;
      end
      clk_sys = 1'b1;
      clk_div2 <= (sys_edge % 2 == 0);
      sys_count <= 2'(sys_edge % 4);
      #0.5;
      clk_sys = 1'b0;
    end
  end

  always @(posedge clk_div2) begin
    div2_phase <= ~div2_phase;
  end

  // DUT
  logic             rst_sys_n = 1'b0;
  logic             rst_div2_n = 1'b0;
  logic             mframe_pulse = 1'b0;
  logic             reg_valid = 1'b0;
  logic             reg_write = 1'b0;
  logic [13:0]      reg_addr = '0;
  logic [31:0]      reg_wdata = '0;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             reg_error;
  logic             mask_lock;
  logic [3:0][255:0] ing_data;
  logic [3:0][1:0]  ing_valid;
  logic [3:0]       ing_fail;
  logic [3:0]       ing_port_fail = '0;
  logic [3:0][6:0]  ctl_slot;
  logic [3:0]       ctl_commit;
  logic [3:0][255:0] egr_data;
  logic [3:0][1:0]  egr_valid;
  logic [3:0]       egr_fail;
  logic [3:0]       egr_written;
  logic [3:0][6:0]  egr_slot;

  orewa_switch u_dut (
    .clk_sys(clk_sys),
    .clk_div2(clk_div2),
    .rst_sys_n(rst_sys_n),
    .rst_div2_n(rst_div2_n),
    .sys_count(sys_count),
    .div2_phase(div2_phase),
    .mframe_pulse(mframe_pulse),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .mask_lock(mask_lock),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_fail(ing_fail),
    .ing_port_fail(ing_port_fail),
    .ctl_slot(ctl_slot),
    .ctl_commit(ctl_commit),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_fail(egr_fail),
    .egr_written(egr_written),
    .egr_slot(egr_slot)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 40) begin
      $display("MISS cycle %0d: %s", cyc, what);
    end
  endtask

  // Ingress words
  function automatic logic [255:0] make_word(input int port, input int slot, input int slot_cycle);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = {4'(i), 2'(port), 7'(slot), 3'd0, 16'(slot_cycle)} ^ (32'(i) * 32'h9E37_79B9);
    end
    return word;
  endfunction

  function automatic logic [1:0] make_lanes(input int port, input int slot, input int slot_cycle);
    return ((port + slot + slot_cycle) % 2 == 1) ? 2'b11 : 2'b01;
  endfunction

  function automatic logic [2:0] choose(input logic [2:0] entry, input logic [3:0] failed);
    logic [2:0] candidates;
    candidates = entry & failed[2:0];
    if (failed[3]) begin
      return 3'b000;
    end
    if (candidates[0]) begin
      return 3'b001;
    end
    if (candidates[1]) begin
      return 3'b010;
    end
    if (candidates[2]) begin
      return 3'b100;
    end
    return 3'b000;
  endfunction

  // Monitor state
  logic [6:0]   request_pipe [4][ING_LATENCY];
  int           ingress_cycle = -1;
  int           boundary_at [HISTORY];
  int           boundary_index [HISTORY];
  logic [3:0]   failed_at [HISTORY];
  logic [255:0] hist_word [HISTORY][4][80];
  logic [1:0]   hist_lanes [HISTORY][4][80];
  logic         hist_fail [HISTORY][4][80];
  logic [63:0]  hist_map [HISTORY][80];
  int           hist_version [HISTORY];
  logic [3:0]   pins_at [4];

  logic [63:0]  shadow_model [80];
  logic [63:0]  active_model [80];
  logic [63:0]  snapshot [80];
  logic [31:0]  staging_model = '0;
  logic [2:0]   override_model [80];
  int           map_version = 0;
  bit           commit_waiting = 0;
  int           commit_request_cycle = 0;
  int           outstanding = 0;
  bit           release_pending = 0;
  int           commits_landed = 0;
  int           commit_boundaries [$];

  int           slot_seen [$];
  logic [6:0]   ctl_history [32];

  bit           check_data = 0;
  int           egress_start = -1;
  bit           egress_known = 0;
  logic [255:0] exp_word [4][80];
  logic [1:0]   exp_lanes [4][80];
  logic         exp_fail [4][80];
  logic         exp_written [4][80];
  bit           exp_commit = 0;
  int           egress_cycles_checked = 0;
  int           written_words_checked = 0;
  int           unreleased = 0;
  int           unmodelled_commits = 0;

  // Label monitor: last slot cycle seen per egress slot and source
  int           last_stamp [int];
  bit           route_check = 0;
  logic [63:0]  previous_model [80];
  int           labelled_words = 0;
  int           route_checked = 0;

  initial begin
    for (int t = 0; t < 80; t++) begin
      shadow_model[t] = NO_CONNECTION;
      active_model[t] = NO_CONNECTION;
      previous_model[t] = NO_CONNECTION;
      override_model[t] = '0;
    end
    for (int h = 0; h < HISTORY; h++) begin
      boundary_at[h] = -1000;
      boundary_index[h] = -1;
      hist_version[h] = 0;
    end
  end

  function automatic int find_cycle(input int start);
    for (int h = 0; h < HISTORY; h++) begin
      if (boundary_at[h] == start && boundary_index[h] >= 0) begin
        return boundary_index[h];
      end
    end
    return -1;
  endfunction

  // Build the egress words of ingress slot cycle j
  task automatic build_egress(input int j, input logic [3:0] egress_failed);
    logic [255:0] i_word [4][80];
    logic [1:0]   i_lanes [4][80];
    logic         i_fail [4][80];
    logic [255:0] e_word [4][80];
    logic [1:0]   e_lanes [4][80];
    logic         e_fail [4][80];
    logic         e_written [4][80];
    int h;
    h = j % HISTORY;
    for (int n = 0; n < 80; n++) begin
      logic [2:0] chosen;
      chosen = choose(override_model[n], failed_at[h]);
      for (int p = 0; p < 4; p++) begin
        int source;
        source = (p < 3 && chosen[p]) ? 3 : p;
        i_word[p][n] = hist_word[h][source][n];
        i_lanes[p][n] = hist_lanes[h][source][n];
        i_fail[p][n] = hist_fail[h][source][n];
      end
      i_fail[3][n] = i_fail[3][n] | (|chosen);
    end
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 80; s++) begin
        e_written[q][s] = 1'b0;
        e_word[q][s] = '0;
        e_lanes[q][s] = '0;
        e_fail[q][s] = 1'b0;
      end
    end
    for (int t = 0; t < 80; t++) begin
      logic [63:0] row;
      row = hist_map[h][t];
      for (int q = 0; q < 4; q++) begin
        int target;
        int select;
        int address;
        target = int'(row[36 + 7*q +: 7]);
        select = int'(row[28 + 2*q +: 2]);
        address = int'(row[7*select +: 7]);
        if (target < 80) begin
          e_written[q][target] = 1'b1;
          if (address < 80) begin
            e_word[q][target] = i_word[select][address];
            e_lanes[q][target] = i_lanes[select][address];
            e_fail[q][target] = i_fail[select][address];
          end else begin
            e_word[q][target] = '0;
            e_lanes[q][target] = '0;
            e_fail[q][target] = 1'b0;
          end
        end
      end
    end
    for (int s = 0; s < 80; s++) begin
      logic [2:0] chosen;
      chosen = choose(override_model[s], egress_failed);
      for (int q = 0; q < 4; q++) begin
        int source;
        source = q;
        if (q == 3 && chosen != 0) begin
          source = chosen[0] ? 0 : (chosen[1] ? 1 : 2);
        end
        exp_word[q][s] = e_word[source][s];
        exp_lanes[q][s] = e_lanes[source][s];
        exp_fail[q][s] = e_fail[source][s];
        exp_written[q][s] = e_written[source][s];
      end
    end
  endtask

  // Does some row of this map send I_port slot to E_q slot s?
  function automatic bit routes(input logic [63:0] rows [80], input int q, input int s, input int port, input int slot);
    for (int t = 0; t < 80; t++) begin
      if (int'(rows[t][36 + 7*q +: 7]) == s && int'(rows[t][28 + 2*q +: 2]) == port && int'(rows[t][7*port +: 7]) == slot) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Label monitor for one egr_* cycle
  task automatic check_labels();
    for (int q = 0; q < 4; q++) begin
      if (egr_written[q] === 1'b1 && egr_valid[q] !== 2'b00) begin
        logic [31:0] label;
        int port;
        int slot;
        int stamp;
        int key;
        label = egr_data[q][31:0];
        port = int'(label[27:26]);
        slot = int'(label[25:19]);
        stamp = int'(label[15:0]);
        labelled_words++;
        checks++;
        if (slot >= 80 || egr_data[q] !== make_word(port, slot, stamp) || egr_valid[q] !== make_lanes(port, slot, stamp)) begin
          fail_check($sformatf("port %0d slot %0d carries a word no partition sent (%h, lanes %b)", q, egr_slot[q], label, egr_valid[q]));
          continue;
        end
        key = ((q * 80 + int'(egr_slot[q])) * 4 + port) * 80 + slot;
        checks++;
        if (last_stamp.exists(key) && stamp <= last_stamp[key]) begin
          fail_check($sformatf("port %0d slot %0d: I_%0d slot %0d of slot cycle %0d after slot cycle %0d (repeated or out of order)",
                               q, egr_slot[q], port, slot, stamp, last_stamp[key]));
        end
        last_stamp[key] = stamp;
        if (route_check) begin
          route_checked++;
          checks++;
          if (!routes(active_model, q, int'(egr_slot[q]), port, slot) && !routes(previous_model, q, int'(egr_slot[q]), port, slot)) begin
            fail_check($sformatf("port %0d slot %0d carries I_%0d slot %0d, which no row connects there", q, egr_slot[q], port, slot));
          end
        end
      end
    end
  endtask

  // Zero-delay rule: a clk_sys signal that div2 registers read must not
  // change at a div2 edge. Each is sampled before the clk_sys registers
  // update and compared once div2 has risen.
  int rule_checks = 0;

  for (genvar p = 0; p < 4; p++) begin : g_rule
    logic [255:0] ingress_before;
    logic [255:0] egress_before;

    always @(posedge clk_sys) begin
      ingress_before = u_dut.g_ingress[p].u_tsi.macro_word;
      egress_before = u_dut.g_egress[p].u_tsi.macro_word;
    end

    always @(posedge clk_div2) begin
      if (rst_div2_n) begin
        rule_checks++;
        if (u_dut.g_ingress[p].u_tsi.macro_word !== ingress_before) begin
          fail_check($sformatf("I_%0d read data changed at a div2 edge", p));
        end
        if (u_dut.g_egress[p].u_tsi.macro_word !== egress_before) begin
          fail_check($sformatf("E_%0d read data changed at a div2 edge", p));
        end
      end
    end
  end

  logic hold_before;

  always @(posedge clk_sys) begin
    hold_before = u_dut.u_timebase.mframe_hold;
  end

  always @(posedge clk_div2) begin
    if (rst_div2_n) begin
      rule_checks++;
      if (u_dut.u_timebase.mframe_hold !== hold_before) begin
        fail_check("held mframe_pulse changed at a div2 edge");
      end
    end
  end

  // Partitions and monitor, one process so that the order is fixed
  always @(posedge clk_div2) begin
    int prev;
    prev = cyc - 1;

    // Ingress pins of the previous cycle, for the sampled failed-port set
    pins_at[prev % 4] = ing_port_fail;

    // A commit stops counting as outstanding after its ctl_commit cycle
    if (release_pending) begin
      outstanding--;
      release_pending = 0;
    end

    // Bus monitor: the answered request of the previous cycle
    if (rst_div2_n && reg_ack && reg_valid && reg_write && !reg_error) begin
      if (reg_addr[13:8] == 6'h04) begin
        if (reg_addr[0] == 1'b0) begin
          staging_model = reg_wdata;
        end else begin
          shadow_model[reg_addr[7:1]] = {reg_wdata, staging_model};
        end
      end
      if (reg_addr[13:7] == 7'h02) begin
        override_model[reg_addr[6:0]] = reg_wdata[2:0];
      end
      if (reg_addr == ADDR_COMMIT && reg_wdata[0]) begin
        commit_waiting = 1;
        commit_request_cycle = prev - 1;
        outstanding++;
        for (int t = 0; t < 80; t++) begin
          snapshot[t] = shadow_model[t];
        end
      end
    end

    // mask_lock from the accepted request until the ctl_commit cycle
    if (rst_div2_n && check_data) begin
      checks++;
      if (mask_lock !== (outstanding > 0)) begin
        fail_check($sformatf("mask_lock %b with %0d commits outstanding", mask_lock, outstanding));
      end
    end

    // egr_slot follows ctl_slot, with even slots in the first half of div4
    ctl_history[prev % 32] = ctl_slot[0];
    if (rst_div2_n && prev > 40) begin
      for (int q = 0; q < 4; q++) begin
        checks++;
        if (egr_slot[q] !== ctl_history[(prev - EGRESS_SLOT_LAG) % 32]) begin
          fail_check($sformatf("egr_slot[%0d] %0d, expected %0d", q, egr_slot[q], ctl_history[(prev - EGRESS_SLOT_LAG) % 32]));
        end
      end
      checks++;
      if (egr_slot[0][0] !== div2_phase) begin
        fail_check($sformatf("egr_slot %0d in a div2 cycle with div2_phase %b", egr_slot[0], div2_phase));
      end
    end

    // Egress words of the previous cycle
    if (rst_div2_n && prev > 40) begin
      if (egr_slot[0] == 0) begin
        int j;
        egress_start = prev;
        j = find_cycle(prev - EGRESS_DELAY);
        egress_known = 0;
        exp_commit = 0;
        if (check_data && j >= 1 && find_cycle(prev - EGRESS_PROTECT_LAG) == j + 2) begin
          build_egress(j, failed_at[(j + 2) % HISTORY]);
          egress_known = 1;
          exp_commit = hist_version[j % HISTORY] != hist_version[(j - 1) % HISTORY];
          egress_cycles_checked++;
          if (exp_commit) begin
            release_pending = 1;
            unreleased--;
          end
        end else if (ctl_commit === 4'hF && unreleased > 0) begin
          // A sweep that the monitor cannot build, after a moved
          // mframe_pulse, may still carry the ctl_commit of a landed commit
          exp_commit = 1;
          release_pending = 1;
          unreleased--;
          unmodelled_commits++;
        end
      end
      for (int q = 0; q < 4; q++) begin
        checks++;
        if (ctl_commit[q] !== (exp_commit && egr_slot[q] == 0 && egr_slot[0] == 0)) begin
          fail_check($sformatf("ctl_commit[%0d] %b at egress slot %0d", q, ctl_commit[q], egr_slot[q]));
        end
      end
      check_labels();
      if (!check_data) begin
        for (int q = 0; q < 4; q++) begin
          checks++;
          if (egr_written[q] !== 1'b0 || egr_valid[q] !== 2'b00 || egr_fail[q] !== 1'b0) begin
            fail_check($sformatf("port %0d slot %0d written before any connection", q, egr_slot[q]));
          end
        end
      end else if (egress_known) begin
        for (int q = 0; q < 4; q++) begin
          int s;
          s = int'(egr_slot[q]);
          checks++;
          if (egr_written[q] !== exp_written[q][s]) begin
            fail_check($sformatf("port %0d slot %0d written %b, expected %b", q, s, egr_written[q], exp_written[q][s]));
          end else if (exp_written[q][s]) begin
            written_words_checked++;
            if (egr_data[q] !== exp_word[q][s] || egr_valid[q] !== exp_lanes[q][s] || egr_fail[q] !== exp_fail[q][s]) begin
              fail_check($sformatf("port %0d slot %0d word %h lanes %b fail %b, expected %h lanes %b fail %b",
                                   q, s, egr_data[q][31:0], egr_valid[q], egr_fail[q],
                                   exp_word[q][s][31:0], exp_lanes[q][s], exp_fail[q][s]));
            end
          end else if (egr_valid[q] !== 2'b00 || egr_fail[q] !== 1'b0) begin
            fail_check($sformatf("port %0d slot %0d unwritten with flags", q, s));
          end
        end
      end
    end

    // Partitions: ctl_slot sampled now appears ING_LATENCY edges later
    for (int p = 0; p < 4; p++) begin
      int slot;
      slot = int'(request_pipe[p][ING_LATENCY-1]);
      if (p == 0 && slot == 0 && rst_div2_n) begin
        int h;
        ingress_cycle++;
        h = ingress_cycle % HISTORY;
        boundary_at[h] = cyc;
        boundary_index[h] = ingress_cycle;
        failed_at[h] = pins_at[(cyc - FAIL_LEAD) % 4];
        if (commit_waiting && cyc >= commit_request_cycle + COMMIT_LEAD) begin
          for (int t = 0; t < 80; t++) begin
            previous_model[t] = active_model[t];
            active_model[t] = snapshot[t];
          end
          unreleased++;
          map_version++;
          commit_waiting = 0;
          commits_landed++;
          commit_boundaries.push_back(cyc);
        end
        if (ingress_cycle >= 1) begin
          int hp;
          hp = (ingress_cycle - 1) % HISTORY;
          for (int t = 0; t < 80; t++) begin
            hist_map[hp][t] = active_model[t];
          end
          hist_version[hp] = map_version;
        end
      end
      if (slot < 80 && ingress_cycle >= 0) begin
        int h;
        h = ingress_cycle % HISTORY;
        hist_word[h][p][slot] = make_word(p, slot, ingress_cycle);
        hist_lanes[h][p][slot] = make_lanes(p, slot, ingress_cycle);
        hist_fail[h][p][slot] = ing_port_fail[p];
      end
      ing_data[p] <= make_word(p, slot, ingress_cycle);
      ing_valid[p] <= make_lanes(p, slot, ingress_cycle);
      ing_fail[p] <= ing_port_fail[p];
      for (int i = ING_LATENCY - 1; i > 0; i--) begin
        request_pipe[p][i] = request_pipe[p][i-1];
      end
      request_pipe[p][0] = ctl_slot[p];
    end
  end

  // Register bus
  logic [31:0] bus_rdata;
  logic        bus_error;
  int          bus_ack_cycle;

  task automatic bus(input bit write, input logic [13:0] addr, input logic [31:0] wdata);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge clk_div2);
    end while (!reg_ack);
    bus_rdata = reg_rdata;
    bus_error = reg_error;
    bus_ack_cycle = cyc - 1;
    reg_valid <= 1'b0;
    @(posedge clk_div2);
  endtask

  task automatic map_write(input int row, input logic [63:0] value);
    bus(1'b1, 14'h400 + 14'(2 * row), value[31:0]);
    bus(1'b1, 14'h400 + 14'(2 * row + 1), value[63:32]);
  endtask

  task automatic map_read(input int row, output logic [63:0] value);
    bus(1'b0, 14'h400 + 14'(2 * row), '0);
    value[31:0] = bus_rdata;
    bus(1'b0, 14'h400 + 14'(2 * row + 1), '0);
    value[63:32] = bus_rdata;
  endtask

  task automatic expect_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      fail_check($sformatf("%s: %h, expected %h", what, got, expected));
    end
  endtask

  // Map rows
  function automatic logic [63:0] row_set(input logic [63:0] row, input int q, input int source, input int address, input int target);
    logic [63:0] result;
    result = row;
    result[7*source +: 7] = 7'(address);
    result[28 + 2*q +: 2] = 2'(source);
    result[36 + 7*q +: 7] = 7'(target);
    return result;
  endfunction

  function automatic logic [63:0] row_clear(input logic [63:0] row, input int q);
    logic [63:0] result;
    result = row;
    result[36 + 7*q +: 7] = 7'd127;
    return result;
  endfunction

  logic [63:0] plan [80];

  // Connect I_source slot address to E_q slot target through row t, and take
  // that egress slot away from every other row
  task automatic claim(input int t, input int q, input int source, input int address, input int target);
    for (int r = 0; r < 80; r++) begin
      if (int'(plan[r][36 + 7*q +: 7]) == target) begin
        plan[r] = row_clear(plan[r], q);
      end
    end
    plan[t] = row_set(plan[t], q, source, address, target);
  endtask

  task automatic release_slot(input int q, input int target);
    for (int r = 0; r < 80; r++) begin
      if (int'(plan[r][36 + 7*q +: 7]) == target) begin
        plan[r] = row_clear(plan[r], q);
      end
    end
  endtask

  // Random map: every egress slot of every port gets at most one source
  task automatic random_plan(input int seed, input bit use_port3);
    int rng;
    bit taken [4][80];
    rng = seed;
    for (int t = 0; t < 80; t++) begin
      plan[t] = NO_CONNECTION;
    end
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 80; s++) begin
        taken[q][s] = 0;
      end
    end
    for (int t = 0; t < 80; t++) begin
      for (int q = 0; q < 4; q++) begin
        int source;
        int target;
        rng = (rng * 1103515245 + 12345) & 32'h7FFF_FFFF;
        if ((rng >> 8) % 3 == 0 || (!use_port3 && q == 3)) begin
          continue;
        end
        source = (rng >> 12) % (use_port3 ? 4 : 3);
        target = (rng >> 16) % 80;
        if (taken[q][target]) begin
          continue;
        end
        taken[q][target] = 1;
        if (plan[t][7*source +: 7] == 7'h7F) begin
          plan[t][7*source +: 7] = 7'((rng >> 20) % 80);
        end
        plan[t][28 + 2*q +: 2] = 2'(source);
        plan[t][36 + 7*q +: 7] = 7'(target);
      end
    end
  endtask

  task automatic load_plan();
    for (int t = 0; t < 80; t++) begin
      if (plan[t] !== shadow_model[t]) begin
        map_write(t, plan[t]);
      end
    end
  endtask

  task automatic commit_now();
    bus(1'b1, ADDR_COMMIT, 32'h1);
    checks++;
    if (bus_error) begin
      fail_check("COMMIT write answered SLVERR");
    end
  endtask

  task automatic wait_idle();
    do begin
      bus(1'b0, ADDR_COMMIT, '0);
    end while (bus_rdata[0]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_div2);
  endtask

  // Load the slot counter with 0 where it would have reached slot length, so
  // that the slot cycle under way lasts length div2 cycles (even, 2 to 80).
  // The pulse is sampled at divider count 2, which loads the counter two
  // clk_sys edges later, at the div4 edge that starts slot length.
  task automatic move_counter(input int length);
    int last;
    do begin
      @(posedge clk_div2);
    end while (ctl_slot[0] != 7'((length + 76) % 80));
    @(posedge clk_sys);
    mframe_pulse <= 1'b1;
    @(posedge clk_sys);
    mframe_pulse <= 1'b0;
    repeat (3) @(posedge clk_div2);
    last = int'(ctl_slot[0]);
    @(posedge clk_div2);
    checks++;
    if (last != length - 1 || ctl_slot[0] != 7'd0) begin
      fail_check($sformatf("mframe move to a slot cycle of %0d: ctl_slot %0d after %0d", length, ctl_slot[0], last));
    end
  endtask

  function automatic int next_boundary();
    int latest;
    latest = -1;
    for (int h = 0; h < HISTORY; h++) begin
      if (boundary_at[h] > latest) begin
        latest = boundary_at[h];
      end
    end
    return latest + 80;
  endfunction

  // Test sequence
  int move_lengths [6] = '{2, 40, 80, 78, 10, 60};
  logic [63:0] value;
  int reset_release;
  int boundary;
  int rows_mismatched;

  initial begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < ING_LATENCY; i++) begin
        request_pipe[p][i] = 7'd127;
      end
    end

    // Reset; the first div4 edge is at sys_edge 0
    wait_cycles(12);
    rst_sys_n <= 1'b1;
    rst_div2_n <= 1'b1;
    @(posedge clk_div2);
    reset_release = cyc;

    // Post-reset fill: COMMIT reads answer at once, map accesses wait
    bus(1'b0, ADDR_COMMIT, '0);
    checks++;
    if (bus_rdata[2] !== 1'b1) begin
      fail_check("COMMIT bit 2 not set during the fill");
    end
    bus(1'b0, 14'h400, '0);
    checks++;
    if (bus_ack_cycle - reset_release != FILL_CYCLES - 1) begin
      fail_check($sformatf("map read answered %0d cycles after reset, during the fill", bus_ack_cycle - reset_release));
    end
    $display("first map access answered %0d div2 cycles after reset release", bus_ack_cycle - reset_release);
    bus(1'b0, ADDR_COMMIT, '0);
    checks++;
    if (bus_rdata[2:0] !== 3'b000) begin
      fail_check($sformatf("COMMIT reads %b after the fill", bus_rdata[2:0]));
    end

    // Every shadow row holds no connection
    rows_mismatched = 0;
    for (int t = 0; t < 80; t++) begin
      map_read(t, value);
      if (value !== NO_CONNECTION) begin
        rows_mismatched++;
      end
    end
    checks++;
    if (rows_mismatched != 0) begin
      fail_check($sformatf("%0d shadow rows not filled", rows_mismatched));
    end

    // Addresses in the forwarded ranges that hold nothing answer SLVERR
    bus(1'b0, 14'h400 + 14'd160, '0);
    checks++;
    if (!bus_error) fail_check("MAP_LO[80] read without SLVERR");
    bus(1'b1, 14'h100 + 14'd80, 32'h1);
    checks++;
    if (!bus_error) fail_check("OVERRIDE[80] write without SLVERR");
    bus(1'b1, ADDR_COMMIT_COUNT, 32'h1);
    checks++;
    if (bus_error) fail_check("COMMIT_COUNT write answered SLVERR");
    bus(1'b0, ADDR_COMMIT_COUNT, '0);
    expect_equal("COMMIT_COUNT after a dropped write", 64'(bus_rdata), 64'd0);
    bus(1'b0, 14'h00C, '0);
    checks++;
    if (!bus_error || bus_rdata !== 32'h0) fail_check("unmapped read without SLVERR and 0");

    // mframe_pulse in each clk_sys phase: ctl_slot = 0 appears d + 2 clk_sys
    // edges after the edge that samples the pin, d being 4, 3, 2, 5
    for (int phase = 0; phase < 4; phase++) begin
      int expected_delay;
      int sample_edge;
      int seen_edge;
      expected_delay = (phase == 0) ? 4 : (phase == 1) ? 3 : (phase == 2) ? 2 : 5;
      wait_cycles(37);
      while (ctl_slot[0] < 20 || ctl_slot[0] > 60) begin
        @(posedge clk_div2);
      end
      @(posedge clk_sys);
      while ((sys_edge + 1) % 4 != phase) begin
        @(posedge clk_sys);
      end
      mframe_pulse <= 1'b1;
      @(posedge clk_sys);
      sample_edge = sys_edge;
      mframe_pulse <= 1'b0;
      seen_edge = -1;
      for (int e = 0; e < 24 && seen_edge < 0; e++) begin
        @(posedge clk_sys);
        if (ctl_slot[0] == 0 && ctl_slot[1] == 0 && ctl_slot[2] == 0 && ctl_slot[3] == 0) begin
          seen_edge = sys_edge - 1;
        end
      end
      checks++;
      if (seen_edge - sample_edge != expected_delay + 2) begin
        fail_check($sformatf("mframe in phase %0d: ctl_slot = 0 %0d clk_sys edges after the sampling edge, expected %0d",
                             phase, seen_edge - sample_edge, expected_delay + 2));
      end else begin
        $display("mframe phase %0d: counter 0 after %0d clk_sys cycles, ctl_slot 0 after %0d", phase,
                 expected_delay, expected_delay + 2);
      end
    end

    // Settle on the last phase for three slot cycles, then check words
    wait_cycles(3 * 80);
    check_data = 1;

    // R7: one connection, every other egress slot stays unwritten
    for (int t = 0; t < 80; t++) begin
      plan[t] = NO_CONNECTION;
    end
    claim(5, 2, 0, 7, 9);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(2 * 80);
    bus(1'b0, ADDR_COMMIT_COUNT, '0);
    expect_equal("COMMIT_COUNT after one commit", 64'(bus_rdata), 64'd1);

    // R1: connections through middle slots 0, 1, 78 and 79 beside a random map
    random_plan(7, 1'b1);
    claim(0, 1, 0, 10, 20);
    claim(1, 3, 2, 79, 0);
    claim(78, 2, 3, 0, 79);
    plan[79] = NO_CONNECTION;
    claim(79, 0, 1, 1, 78);
    release_slot(1, 50);
    claim(30, 2, 1, 100, 60);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(2 * 80);

    // Move the row 79 connection to row 5, and back
    claim(5, 0, 1, 1, 78);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(80);
    claim(79, 0, 1, 1, 78);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(80);

    // R2: connect an unconnected egress slot and remove another in one commit
    claim(40, 1, 2, 33, 50);
    release_slot(1, 20);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(80);

    // R9: a commit requested in each of the last 8 cycles before a boundary
    for (int lead = 1; lead <= 8; lead++) begin
      claim(60, 2, 1, lead, 70 + lead);
      load_plan();
      boundary = next_boundary();
      if (cyc >= boundary - lead) begin
        boundary = boundary + 80;
      end
      while (cyc != boundary - lead) begin
        @(posedge clk_div2);
      end
      commit_now();
      checks++;
      if (bus_ack_cycle != boundary - lead + 1) begin
        fail_check($sformatf("commit at lead %0d acknowledged in cycle %0d", lead, bus_ack_cycle));
      end
      wait_idle();
    end
    wait_cycles(80);

    // R9: map accesses wait for the copy, and the copy makes both banks agree
    claim(10, 3, 0, 44, 45);
    load_plan();
    commit_now();
    boundary = next_boundary();
    value = row_set(NO_CONNECTION, 0, 2, 11, 12);
    bus(1'b1, 14'h400 + 14'd22, value[31:0]);
    checks++;
    if (bus_ack_cycle != boundary + 83) begin
      fail_check($sformatf("MAP_LO write behind a commit answered in cycle %0d, boundary %0d", bus_ack_cycle, boundary));
    end
    $display("map access behind a commit answered %0d cycles after its boundary", bus_ack_cycle - boundary);
    bus(1'b1, 14'h400 + 14'd23, value[63:32]);
    for (int t = 0; t < 80; t++) begin
      map_read(t, value);
      expect_equal($sformatf("shadow row %0d after the copy", t), value, shadow_model[t]);
      if (t != 11) begin
        expect_equal($sformatf("shadow row %0d against the active map", t), value, active_model[t]);
      end
    end
    wait_idle();

    // A second commit waits for the first one's copy; both are then pending
    claim(10, 3, 0, 45, 46);
    load_plan();
    commit_now();
    commit_now();
    checks++;
    if (bus_ack_cycle != commit_boundaries[$] + 82) begin
      fail_check($sformatf("second commit acknowledged in cycle %0d, first boundary %0d", bus_ack_cycle, commit_boundaries[$]));
    end
    wait_idle();
    wait_cycles(80);

    // R3: port 3 idle protects port 0
    random_plan(11, 1'b0);
    claim(3, 0, 0, 5, 0);
    claim(70, 0, 1, 6, 79);
    load_plan();
    commit_now();
    wait_idle();
    for (int n = 0; n < 80; n++) begin
      bus(1'b1, 14'h100 + 14'(n), (n % 5 == 4) ? 32'h2 : 32'h1);
    end
    bus(1'b0, 14'h100 + 14'd4, '0);
    expect_equal("OVERRIDE[4]", 64'(bus_rdata), 64'h2);
    wait_cycles(2 * 80);

    // Fail port 0 two cycles before a boundary: the switch takes effect there
    boundary = next_boundary();
    while (cyc != boundary - FAIL_LEAD) @(posedge clk_div2);
    ing_port_fail <= 4'b0001;
    wait_cycles(4 * 80);
    bus(1'b0, ADDR_PROTECT_STATUS, '0);
    expect_equal("PROTECT_STATUS with port 0 failed", 64'(bus_rdata), 64'h0101);

    // Port 1 fails too, then port 3: nothing is protected while port 3 is down
    ing_port_fail <= 4'b0011;
    wait_cycles(3 * 80);
    ing_port_fail <= 4'b1011;
    wait_cycles(3 * 80);
    ing_port_fail <= 4'b0000;
    wait_cycles(3 * 80);

    // Fail port 0 one cycle before a boundary: the switch waits a slot cycle
    boundary = next_boundary();
    while (cyc != boundary - FAIL_LEAD + 1) @(posedge clk_div2);
    ing_port_fail <= 4'b0001;
    wait_cycles(3 * 80);
    ing_port_fail <= 4'b0000;
    wait_cycles(3 * 80);

    // Extra traffic on port 3 is pre-empted while it protects port 0
    random_plan(23, 1'b1);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(80);
    ing_port_fail <= 4'b0001;
    wait_cycles(3 * 80);
    ing_port_fail <= 4'b0000;
    wait_cycles(3 * 80);

    // R21: mframe_pulse moves the slot counter in mid-traffic. Rows that a
    // short slot cycle did not write must not go out again, so every word
    // keeps its order per source and egress slot, and lands only where a row
    // connects it. Row 0 reads I_1 slot 79 into E_0 slot 0, the case of a
    // stale row read into a slot that the short cycle did reach.
    random_plan(31, 1'b1);
    claim(0, 0, 1, 79, 0);
    claim(1, 1, 2, 40, 1);
    claim(2, 2, 3, 3, 78);
    claim(79, 3, 0, 78, 2);
    load_plan();
    commit_now();
    wait_idle();
    wait_cycles(3 * 80);
    route_check = 1;
    foreach (move_lengths[i]) begin
      move_counter(move_lengths[i]);
      wait_cycles(4 * 80);
    end

    // A commit in flight when the boundary moves lands at the moved one
    random_plan(37, 1'b1);
    claim(0, 2, 1, 79, 5);
    load_plan();
    while (ctl_slot[0] != 7'd10) @(posedge clk_div2);
    commit_now();
    move_counter(40);
    wait_idle();
    wait_cycles(4 * 80);

    // A commit followed at once by a slot cycle of 2: the copy still covers
    // every row
    random_plan(41, 1'b1);
    load_plan();
    while (ctl_slot[0] != 7'd50) @(posedge clk_div2);
    commit_now();
    move_counter(2);
    wait_idle();
    for (int t = 0; t < 80; t++) begin
      map_read(t, value);
      expect_equal($sformatf("shadow row %0d after a copy across a move", t), value, active_model[t]);
    end
    wait_cycles(4 * 80);
    route_check = 0;
    checks++;
    if (unreleased != 0) begin
      fail_check($sformatf("%0d landed commits never reached the partitions", unreleased));
    end
    $display("mframe moves: %0d words checked by label, %0d of them against the map, %0d ctl_commit in unmodelled sweeps",
             labelled_words, route_checked, unmodelled_commits);

    bus(1'b0, ADDR_COMMIT_COUNT, '0);
    expect_equal("COMMIT_COUNT", 64'(bus_rdata), 64'(commits_landed));

    $display("egress slot cycles checked %0d, written words compared %0d, commits landed %0d",
             egress_cycles_checked, written_words_checked, commits_landed);
    if (egress_cycles_checked < 40 || written_words_checked < 5000) begin
      fail_check("too little traffic was checked");
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("orewa_switch unit bench: %0d misses", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $error("orewa_switch unit bench: timeout");
    $finish;
  end

endmodule
