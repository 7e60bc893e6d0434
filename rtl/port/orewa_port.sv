// Orewa-XC port partition: ingress alignment, egress AIS and gearbox, and
// the partition's configuration registers
module orewa_port
  import orewa_pkg::*;
#(
  parameter int NUM_CONTEXTS = ALIGN_CONTEXTS
) (
  input  logic                     clk_sys,
  input  logic                     clk_div2,
  input  logic                     clk_div4,
  input  logic                     ctl_rst_n,
  input  logic [SLOT_BITS-1:0]     ctl_slot,
  input  logic                     ctl_commit,

  output logic [WORD_BITS-1:0]     ing_data,
  output logic [LANES-1:0]         ing_valid,
  output logic                     ing_fail,
  output logic                     ing_port_fail,

  input  logic [WORD_BITS-1:0]     egr_data,
  input  logic [LANES-1:0]         egr_valid,
  input  logic                     egr_fail,
  input  logic                     egr_written,
  input  logic [SLOT_BITS-1:0]     egr_slot,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  input  logic                     rx_clk,
  input  logic                     rx_rst_n,
  input  logic [LANE_BITS-1:0]     rx_data,
  input  logic [SLOT_BITS-1:0]     rx_slot,
  input  logic                     rx_frame,
  input  logic                     rx_fail,

  output logic [TX_BITS-1:0]       tx_data,
  output logic [PAIR_BITS-1:0]     tx_pair,
  output logic [2*LANES-1:0]       tx_valid,

  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  if ((NUM_CONTEXTS != NUM_SLOTS) && (NUM_CONTEXTS != NUM_SLOTS / 2)) begin : g_context_check
    $error("orewa_port: NUM_CONTEXTS must be 80 or 40");
  end

  logic                      rx_clk_int;
  logic                      sys_rst_sync_n;
  logic                      div2_rst_sync_n;
  logic                      div4_rst_sync_n;
  logic                      rx_core_rst_sync_n;
  logic                      rx_rst_sync_n;

  logic                      ring_wen;
  logic [RING_ADDR_BITS-1:0] ring_waddr;
  logic [LANE_BITS-1:0]      ring_wdata;
  logic [1:0]                ring_ren;
  logic [1:0][RING_ADDR_BITS-1:0] ring_raddr;
  logic [LANE_BITS-1:0]      ring_rdata;

  logic [COUNT_BITS-1:0]     write_count_gray;
  logic                      restart_level;
  logic                      fail_level;
  logic                      slot0_toggle;
  logic [COUNT_BITS-1:0]     slot0_count;
  logic [15:0]               seq_error_count;

  logic                      aligned;
  logic [15:0]               dropped_count;
  logic [15:0]               seq_errors;
  logic [15:0]               realign_count;

  logic [2:0]                mask_write;
  logic [31:0]               mask_wdata;
  logic [NUM_SLOTS-1:0]      shadow_mask;
  logic [NUM_SLOTS-1:0]      active_mask;

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // rx clock, replaced by clk_sys in scan shift
  orewa_clock_mux u_rx_clock_mux (
    .clk_a(rx_clk),
    .clk_b(clk_sys),
    .select_b(test_mode),
    .clk_out(rx_clk_int)
  );

  // Reset synchronizers
  orewa_reset_sync u_sys_reset_sync (
    .clk(clk_sys),
    .async_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(sys_rst_sync_n)
  );

  orewa_reset_sync u_div2_reset_sync (
    .clk(clk_div2),
    .async_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(div2_rst_sync_n)
  );

  orewa_reset_sync u_div4_reset_sync (
    .clk(clk_div4),
    .async_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(div4_rst_sync_n)
  );

  orewa_reset_sync u_rx_core_reset_sync (
    .clk(rx_clk_int),
    .async_rst_n(ctl_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rx_core_rst_sync_n)
  );

  orewa_reset_sync u_rx_reset_sync (
    .clk(rx_clk_int),
    .async_rst_n(rx_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rx_rst_sync_n)
  );

  // Ingress write side
  orewa_rx_write u_rx_write (
    .clk(rx_clk_int),
    .rx_rst_n(rx_rst_sync_n),
    .core_rst_n(rx_core_rst_sync_n),
    .rx_data(rx_data),
    .rx_slot(rx_slot),
    .rx_frame(rx_frame),
    .rx_fail(rx_fail),
    .ring_wen(ring_wen),
    .ring_waddr(ring_waddr),
    .ring_wdata(ring_wdata),
    .write_count_gray(write_count_gray),
    .restart_level(restart_level),
    .fail_level(fail_level),
    .slot0_toggle(slot0_toggle),
    .slot0_count(slot0_count),
    .seq_error_count(seq_error_count)
  );

  // Ring, lane bits [63:0] and [127:64]
  orewa_ring_ram u_ring_low (
    .wclk(rx_clk_int),
    .wen(ring_wen),
    .waddr(ring_waddr),
    .wdata(ring_wdata[63:0]),
    .rclk(clk_sys),
    .ren(ring_ren[0]),
    .raddr(ring_raddr[0]),
    .rdata(ring_rdata[63:0]),
    .test_mode(test_mode)
  );

  orewa_ring_ram u_ring_high (
    .wclk(rx_clk_int),
    .wen(ring_wen),
    .waddr(ring_waddr),
    .wdata(ring_wdata[127:64]),
    .rclk(clk_sys),
    .ren(ring_ren[1]),
    .raddr(ring_raddr[1]),
    .rdata(ring_rdata[127:64]),
    .test_mode(test_mode)
  );

  // Alignment read side. It takes the phase of each clk_sys cycle from a div2
  // toggle of its own, which also marks the extra cycles of a divider hold.
  orewa_align #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_align (
    .clk_sys(clk_sys),
    .clk_div2(clk_div2),
    .sys_rst_n(sys_rst_sync_n),
    .div2_rst_n(div2_rst_sync_n),
    .test_mode(test_mode),
    .ctl_slot(ctl_slot),
    .write_count_gray(write_count_gray),
    .restart_level(restart_level),
    .fail_level(fail_level),
    .slot0_toggle(slot0_toggle),
    .slot0_count(slot0_count),
    .seq_error_count(seq_error_count),
    .ring_ren(ring_ren),
    .ring_raddr(ring_raddr),
    .ring_rdata(ring_rdata),
    .ing_data(ing_data),
    .ing_valid(ing_valid),
    .ing_fail(ing_fail),
    .ing_port_fail(ing_port_fail),
    .aligned(aligned),
    .dropped_count(dropped_count),
    .seq_errors(seq_errors),
    .realign_count(realign_count)
  );

  // Egress
  orewa_egress u_egress (
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .div2_rst_n(div2_rst_sync_n),
    .div4_rst_n(div4_rst_sync_n),
    .test_mode(test_mode),
    .ctl_commit(ctl_commit),
    .egr_data(egr_data),
    .egr_valid(egr_valid),
    .egr_fail(egr_fail),
    .egr_written(egr_written),
    .egr_slot(egr_slot),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .shadow_mask(shadow_mask),
    .active_mask(active_mask),
    .tx_data(tx_data),
    .tx_pair(tx_pair),
    .tx_valid(tx_valid)
  );

  // Configuration registers
  orewa_port_regs u_regs (
    .clk(clk_div2),
    .rst_n(div2_rst_sync_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .mask_write(mask_write),
    .mask_wdata(mask_wdata),
    .shadow_mask(shadow_mask),
    .active_mask(active_mask),
    .port_fail(ing_port_fail),
    .aligned(aligned),
    .dropped_count(dropped_count),
    .seq_errors(seq_errors),
    .realign_count(realign_count)
  );

endmodule
