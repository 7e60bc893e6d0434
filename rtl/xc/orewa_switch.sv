// Orewa-XC switch core: timebase, TSIs, crossbar, routing map, commit and
// protection
//
// Slot words run through I_p in slot order, the crossbar in map order and
// E_q back in slot order, each TSI page being written in one slot cycle and
// read in the next. The routing map is read one row per div2 cycle ahead of
// the TSI pairs, and a commit rides down that pipeline with row 0.
module orewa_switch
  import orewa_pkg::*;
(
  input  logic                      clk_sys,
  input  logic                      clk_div2,
  input  logic                      rst_sys_n,
  input  logic                      rst_div2_n,
  // Low by default, for a testbench of the switch alone that leaves the
  // macro clock gates' test pin open
  input  logic                      test_mode = 1'b0,
  input  logic [1:0]                sys_count,
  input  logic                      div2_phase,
  input  logic                      mframe_pulse,
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [13:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,
  output logic                      mask_lock,
  input  logic [3:0][255:0]         ing_data,
  input  logic [3:0][1:0]           ing_valid,
  input  logic [3:0]                ing_fail,
  input  logic [3:0]                ing_port_fail,
  output logic [3:0][6:0]           ctl_slot,
  output logic [3:0]                ctl_commit,
  output logic [3:0][255:0]         egr_data,
  output logic [3:0][1:0]           egr_valid,
  output logic [3:0]                egr_fail,
  output logic [3:0]                egr_written,
  output logic [3:0][6:0]           egr_slot
);

  // Timebase
  logic [SLOT_BITS:0] tap_map;
  logic [SLOT_BITS-1:0] tap_ingress;
  logic [SLOT_BITS:0] tap_write;
  logic [SLOT_BITS:0] tap_lookup;
  logic [SLOT_BITS:0] tap_egress;

  orewa_timebase u_timebase (
    .clk_sys(clk_sys),
    .clk_div2(clk_div2),
    .rst_sys_n(rst_sys_n),
    .rst_div2_n(rst_div2_n),
    .sys_count(sys_count),
    .div2_phase(div2_phase),
    .mframe_pulse(mframe_pulse),
    .ctl_slot(ctl_slot),
    .tap_map(tap_map),
    .tap_ingress(tap_ingress),
    .tap_write(tap_write),
    .tap_lookup(tap_lookup),
    .tap_egress(tap_egress)
  );

  // Protection state and per-slot choice
  logic                   override_write;
  logic [SLOT_BITS-1:0]   override_index;
  logic [NUM_WORKING-1:0] override_wdata;
  logic [NUM_WORKING-1:0] override_rdata;
  logic [3:0]             port_fail;
  logic [3:0]             failed_set;
  logic [NUM_WORKING-1:0] ingress_protect;
  logic [NUM_WORKING-1:0] egress_protect;

  orewa_protect u_protect (
    .clk_div2(clk_div2),
    .rst_div2_n(rst_div2_n),
    .ing_port_fail(ing_port_fail),
    .ingress_slot(tap_ingress),
    .egress_slot(tap_egress[SLOT_BITS-1:0]),
    .override_write(override_write),
    .override_index(override_index),
    .override_wdata(override_wdata),
    .override_rdata(override_rdata),
    .port_fail(port_fail),
    .failed_set(failed_set),
    .ingress_protect(ingress_protect),
    .egress_protect(egress_protect)
  );

  // Ingress selector
  logic [3:0][WORD_BITS-1:0] ingress_word;
  logic [3:0][LANES-1:0]     ingress_lanes;
  logic [3:0]                ingress_fail;

  orewa_ingress_select u_ingress_select (
    .clk_div2(clk_div2),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_fail(ing_fail),
    .protect(ingress_protect),
    .write_word(ingress_word),
    .write_lanes(ingress_lanes),
    .write_fail(ingress_fail)
  );

  // Routing map and commit
  logic                    commit_go;
  logic                    commit_ready;
  logic                    commit_pending;
  logic                    commit_owned;
  logic [15:0]             commit_count;
  logic                    commit_request;
  logic                    map_next_first;
  logic                    map_start;
  logic                    map_write;
  logic                    map_high;
  logic [SLOT_BITS-1:0]    map_row_index;
  logic [31:0]             map_wdata;
  logic                    map_done;
  logic [31:0]             map_rdata;
  logic                    map_filling;
  logic                    copy_done;
  logic [MAP_ROW_BITS-1:0] map_row;
  logic [3:0]              map_page;
  logic [3:0]              map_first;
  logic [3:0]              map_commit;

  orewa_map u_map (
    .clk_div2(clk_div2),
    .rst_div2_n(rst_div2_n),
    .test_mode(test_mode),
    .tap_map(tap_map),
    .commit_go(commit_go),
    .map_next_first(map_next_first),
    .access_start(map_start),
    .access_write(map_write),
    .access_high(map_high),
    .access_row(map_row_index),
    .access_wdata(map_wdata),
    .access_done(map_done),
    .access_rdata(map_rdata),
    .filling(map_filling),
    .copy_done(copy_done),
    .row(map_row),
    .row_page(map_page),
    .row_first(map_first),
    .row_commit(map_commit)
  );

  orewa_commit u_commit (
    .clk_div2(clk_div2),
    .rst_div2_n(rst_div2_n),
    .request(commit_request),
    .map_next_first(map_next_first),
    .copy_done(copy_done),
    .ctl_commit(ctl_commit),
    .commit_go(commit_go),
    .ready(commit_ready),
    .pending(commit_pending),
    .owned(commit_owned),
    .count(commit_count)
  );

  assign mask_lock = commit_pending;

  // Register decode
  orewa_switch_regs u_regs (
    .clk_div2(clk_div2),
    .rst_div2_n(rst_div2_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .commit_ready(commit_ready),
    .commit_pending(commit_pending),
    .commit_owned(commit_owned),
    .commit_count(commit_count),
    .commit_request(commit_request),
    .port_fail(port_fail),
    .failed_set(failed_set),
    .override_write(override_write),
    .override_index(override_index),
    .override_wdata(override_wdata),
    .override_rdata(override_rdata),
    .map_filling(map_filling),
    .map_start(map_start),
    .map_write(map_write),
    .map_high(map_high),
    .map_row(map_row_index),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata)
  );

  // Ingress TSIs
  logic [3:0][WORD_BITS-1:0] read_word;
  logic [3:0][LANES-1:0]     read_lanes;
  logic [3:0]                read_fail;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    orewa_tsi_ingress u_tsi (
      .clk_sys(clk_sys),
      .clk_div2(clk_div2),
      .rst_div2_n(rst_div2_n),
      .sys_phase(sys_count[0]),
      .test_mode(test_mode),
      .write_tap(tap_write),
      .write_word(ingress_word[p]),
      .write_lanes(ingress_lanes[p]),
      .write_fail(ingress_fail[p]),
      .read_page(map_page[p]),
      .read_field(map_row[7*p +: 7]),
      .read_word(read_word[p]),
      .read_lanes(read_lanes[p]),
      .read_fail(read_fail[p])
    );
  end

  // Crossbar
  logic [3:0][1:0]           map_select;
  logic [3:0][WORD_BITS-1:0] cross_word;
  logic [3:0][LANES-1:0]     cross_lanes;
  logic [3:0]                cross_fail;

  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_select
    assign map_select[q] = map_row[28 + 2*q +: 2];
  end

  orewa_crossbar u_crossbar (
    .clk_div2(clk_div2),
    .map_select(map_select),
    .read_word(read_word),
    .read_lanes(read_lanes),
    .read_fail(read_fail),
    .write_word(cross_word),
    .write_lanes(cross_lanes),
    .write_fail(cross_fail)
  );

  // Egress TSIs
  logic [3:0][WORD_BITS-1:0] egress_word;
  logic [3:0][LANES-1:0]     egress_lanes;
  logic [3:0]                egress_fail;
  logic [3:0]                egress_written;
  logic [3:0][SLOT_BITS-1:0] egress_slot;
  logic [3:0]                egress_commit;

  for (genvar q = 0; q < NUM_PORTS; q++) begin : g_egress
    orewa_tsi_egress u_tsi (
      .clk_sys(clk_sys),
      .clk_div2(clk_div2),
      .rst_div2_n(rst_div2_n),
      .sys_phase(sys_count[0]),
      .test_mode(test_mode),
      .map_page(map_page[q]),
      .map_first(map_first[q]),
      .map_commit(map_commit[q]),
      .map_field(map_row[36 + 7*q +: 7]),
      .write_word(cross_word[q]),
      .write_lanes(cross_lanes[q]),
      .write_fail(cross_fail[q]),
      .read_tap(tap_lookup),
      .read_word(egress_word[q]),
      .read_lanes(egress_lanes[q]),
      .read_fail(egress_fail[q]),
      .read_written(egress_written[q]),
      .read_slot(egress_slot[q]),
      .read_commit(egress_commit[q])
    );
  end

  // Egress bridge and output registers
  orewa_egress_bridge u_bridge (
    .clk_div2(clk_div2),
    .rst_div2_n(rst_div2_n),
    .protect(egress_protect),
    .read_word(egress_word),
    .read_lanes(egress_lanes),
    .read_fail(egress_fail),
    .read_written(egress_written),
    .read_slot(egress_slot),
    .read_commit(egress_commit),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_fail(egr_fail),
    .egr_written(egr_written),
    .egr_slot(egr_slot),
    .ctl_commit(ctl_commit)
  );

endmodule
