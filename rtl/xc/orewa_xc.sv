// Orewa-XC top: four port partitions, the switch, clocking and control
module orewa_xc (
  input  logic         clk_sys,
  input  logic         sys_rst_n,
  input  logic         mframe_pulse,
  input  logic         div_align_pulse,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,
  input  logic [127:0] rx_data_0,
  input  logic [6:0]   rx_slot_0,
  input  logic         rx_frame_0,
  input  logic         rx_fail_0,
  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,
  input  logic [127:0] rx_data_1,
  input  logic [6:0]   rx_slot_1,
  input  logic         rx_frame_1,
  input  logic         rx_fail_1,
  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,
  input  logic [127:0] rx_data_2,
  input  logic [6:0]   rx_slot_2,
  input  logic         rx_frame_2,
  input  logic         rx_fail_2,
  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,
  input  logic [127:0] rx_data_3,
  input  logic [6:0]   rx_slot_3,
  input  logic         rx_frame_3,
  input  logic         rx_fail_3,
  output logic [511:0] tx_data_0,
  output logic [5:0]   tx_pair_0,
  output logic [3:0]   tx_valid_0,
  output logic [511:0] tx_data_1,
  output logic [5:0]   tx_pair_1,
  output logic [3:0]   tx_valid_1,
  output logic [511:0] tx_data_2,
  output logic [5:0]   tx_pair_2,
  output logic [3:0]   tx_valid_2,
  output logic [511:0] tx_data_3,
  output logic [5:0]   tx_pair_3,
  output logic [3:0]   tx_valid_3
);

  logic clk_div2;
  logic clk_div4;
  logic [3:0] port_clk_sys;
  logic [3:0] port_clk_div2;
  logic [3:0] port_clk_div4;
  logic rst_sys_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_axi_n;
  logic [1:0] sys_count;
  logic div2_phase;

  logic reg_valid;
  logic reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic switch_valid;
  logic switch_ack;
  logic [31:0] switch_rdata;
  logic switch_error;
  logic mask_lock;
  logic [3:0] cfg_valid;
  logic [3:0] cfg_ack;
  logic [3:0][31:0] cfg_rdata;

  logic [3:0][255:0] ing_data;
  logic [3:0][1:0] ing_valid;
  logic [3:0] ing_fail;
  logic [3:0] ing_port_fail;
  logic [3:0][6:0] ctl_slot;
  logic [3:0] ctl_commit;
  logic [3:0][255:0] egr_data;
  logic [3:0][1:0] egr_valid;
  logic [3:0] egr_fail;
  logic [3:0] egr_written;
  logic [3:0][6:0] egr_slot;

  logic [3:0][7:0] port_scan_out;

  // The top's own chains are stitched after the floorplan; the partitions'
  // chains pass straight through to their pins
  assign scan_out[23:0] = '0;
  assign scan_out[55:24] = {port_scan_out[3], port_scan_out[2], port_scan_out[1], port_scan_out[0]};

  // Clocks, phases and resets
  orewa_clocking u_clocking (
    .clk_sys(clk_sys),
    .sys_rst_n(sys_rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .div_align_pulse(div_align_pulse),
    .test_mode(test_mode),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .port_clk_sys(port_clk_sys),
    .port_clk_div2(port_clk_div2),
    .port_clk_div4(port_clk_div4),
    .rst_sys_n(rst_sys_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .rst_axi_n(rst_axi_n),
    .sys_count(sys_count),
    .div2_phase(div2_phase)
  );

  // Control port
  orewa_axi_slave u_axi_slave (
    .clk_div2(clk_div2),
    .rst_axi_n(rst_axi_n),
    .rst_core_n(rst_div2_n),
    .rst_core_div4_n(rst_div4_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  orewa_regs u_regs (
    .clk_div2(clk_div2),
    .rst_n(rst_div2_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .switch_valid(switch_valid),
    .switch_ack(switch_ack),
    .switch_rdata(switch_rdata),
    .switch_error(switch_error),
    .mask_lock(mask_lock),
    .cfg_valid(cfg_valid),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // Switch
  orewa_switch u_switch (
    .clk_sys(clk_sys),
    .clk_div2(clk_div2),
    .rst_sys_n(rst_sys_n),
    .rst_div2_n(rst_div2_n),
    .test_mode(test_mode),
    .sys_count(sys_count),
    .div2_phase(div2_phase),
    .mframe_pulse(mframe_pulse),
    .reg_valid(switch_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(switch_ack),
    .reg_rdata(switch_rdata),
    .reg_error(switch_error),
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

  // Port partitions
  orewa_port u_port0 (
    .clk_sys(port_clk_sys[0]),
    .clk_div2(port_clk_div2[0]),
    .clk_div4(port_clk_div4[0]),
    .ctl_rst_n(sys_rst_n),
    .ctl_slot(ctl_slot[0]),
    .ctl_commit(ctl_commit[0]),
    .ing_data(ing_data[0]),
    .ing_valid(ing_valid[0]),
    .ing_fail(ing_fail[0]),
    .ing_port_fail(ing_port_fail[0]),
    .egr_data(egr_data[0]),
    .egr_valid(egr_valid[0]),
    .egr_fail(egr_fail[0]),
    .egr_written(egr_written[0]),
    .egr_slot(egr_slot[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(reg_write),
    .cfg_addr(reg_addr[3:0]),
    .cfg_wdata(reg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(port_scan_out[0]),
    .rx_clk(rx_clk_0),
    .rx_rst_n(rx_rst_n_0),
    .rx_data(rx_data_0),
    .rx_slot(rx_slot_0),
    .rx_frame(rx_frame_0),
    .rx_fail(rx_fail_0),
    .tx_data(tx_data_0),
    .tx_pair(tx_pair_0),
    .tx_valid(tx_valid_0)
  );

  orewa_port u_port1 (
    .clk_sys(port_clk_sys[1]),
    .clk_div2(port_clk_div2[1]),
    .clk_div4(port_clk_div4[1]),
    .ctl_rst_n(sys_rst_n),
    .ctl_slot(ctl_slot[1]),
    .ctl_commit(ctl_commit[1]),
    .ing_data(ing_data[1]),
    .ing_valid(ing_valid[1]),
    .ing_fail(ing_fail[1]),
    .ing_port_fail(ing_port_fail[1]),
    .egr_data(egr_data[1]),
    .egr_valid(egr_valid[1]),
    .egr_fail(egr_fail[1]),
    .egr_written(egr_written[1]),
    .egr_slot(egr_slot[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(reg_write),
    .cfg_addr(reg_addr[3:0]),
    .cfg_wdata(reg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[39:32]),
    .scan_out(port_scan_out[1]),
    .rx_clk(rx_clk_1),
    .rx_rst_n(rx_rst_n_1),
    .rx_data(rx_data_1),
    .rx_slot(rx_slot_1),
    .rx_frame(rx_frame_1),
    .rx_fail(rx_fail_1),
    .tx_data(tx_data_1),
    .tx_pair(tx_pair_1),
    .tx_valid(tx_valid_1)
  );

  orewa_port u_port2 (
    .clk_sys(port_clk_sys[2]),
    .clk_div2(port_clk_div2[2]),
    .clk_div4(port_clk_div4[2]),
    .ctl_rst_n(sys_rst_n),
    .ctl_slot(ctl_slot[2]),
    .ctl_commit(ctl_commit[2]),
    .ing_data(ing_data[2]),
    .ing_valid(ing_valid[2]),
    .ing_fail(ing_fail[2]),
    .ing_port_fail(ing_port_fail[2]),
    .egr_data(egr_data[2]),
    .egr_valid(egr_valid[2]),
    .egr_fail(egr_fail[2]),
    .egr_written(egr_written[2]),
    .egr_slot(egr_slot[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(reg_write),
    .cfg_addr(reg_addr[3:0]),
    .cfg_wdata(reg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:40]),
    .scan_out(port_scan_out[2]),
    .rx_clk(rx_clk_2),
    .rx_rst_n(rx_rst_n_2),
    .rx_data(rx_data_2),
    .rx_slot(rx_slot_2),
    .rx_frame(rx_frame_2),
    .rx_fail(rx_fail_2),
    .tx_data(tx_data_2),
    .tx_pair(tx_pair_2),
    .tx_valid(tx_valid_2)
  );

  orewa_port u_port3 (
    .clk_sys(port_clk_sys[3]),
    .clk_div2(port_clk_div2[3]),
    .clk_div4(port_clk_div4[3]),
    .ctl_rst_n(sys_rst_n),
    .ctl_slot(ctl_slot[3]),
    .ctl_commit(ctl_commit[3]),
    .ing_data(ing_data[3]),
    .ing_valid(ing_valid[3]),
    .ing_fail(ing_fail[3]),
    .ing_port_fail(ing_port_fail[3]),
    .egr_data(egr_data[3]),
    .egr_valid(egr_valid[3]),
    .egr_fail(egr_fail[3]),
    .egr_written(egr_written[3]),
    .egr_slot(egr_slot[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(reg_write),
    .cfg_addr(reg_addr[3:0]),
    .cfg_wdata(reg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[55:48]),
    .scan_out(port_scan_out[3]),
    .rx_clk(rx_clk_3),
    .rx_rst_n(rx_rst_n_3),
    .rx_data(rx_data_3),
    .rx_slot(rx_slot_3),
    .rx_frame(rx_frame_3),
    .rx_fail(rx_fail_3),
    .tx_data(tx_data_3),
    .tx_pair(tx_pair_3),
    .tx_valid(tx_valid_3)
  );

endmodule
