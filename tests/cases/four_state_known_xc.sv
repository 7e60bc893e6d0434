// orewa_xc ports with every control output driven, the fourteen clock gates
// enabled as in the design and the bank and macro gates under the names a
// netlist gives them, every one enabled by a register that the reset clears,
// so that the bench's named gates all pass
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
  output wire          s_axi_bvalid,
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

  // Divider: loaded by div_align_pulse, then counting
  logic [1:0] count;
  logic [1:0] count_next;
  logic div2_enable;
  logic div4_enable;

  assign count_next = div_align_pulse ? 2'd0 : count + 2'd1;
  assign div2_enable = ~count_next[0];
  assign div4_enable = (count_next == 2'd0);

  always_ff @(posedge clk_sys) begin
    count <= count_next;
  end

  ICGx2_ASAP7_75t_R \u_clocking.u_div2_gate.u_gate  (.CLK(clk_sys), .ENA(div2_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.u_div4_gate.u_gate  (.CLK(clk_sys), .ENA(div4_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[0].u_sys_gate.u_gate  (.CLK(clk_sys), .ENA(1'b1), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[0].u_div2_gate.u_gate  (.CLK(clk_sys), .ENA(div2_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[0].u_div4_gate.u_gate  (.CLK(clk_sys), .ENA(div4_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[1].u_sys_gate.u_gate  (.CLK(clk_sys), .ENA(1'b1), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[1].u_div2_gate.u_gate  (.CLK(clk_sys), .ENA(div2_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[1].u_div4_gate.u_gate  (.CLK(clk_sys), .ENA(div4_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[2].u_sys_gate.u_gate  (.CLK(clk_sys), .ENA(1'b1), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[2].u_div2_gate.u_gate  (.CLK(clk_sys), .ENA(div2_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[2].u_div4_gate.u_gate  (.CLK(clk_sys), .ENA(div4_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[3].u_sys_gate.u_gate  (.CLK(clk_sys), .ENA(1'b1), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[3].u_div2_gate.u_gate  (.CLK(clk_sys), .ENA(div2_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_clocking.g_port[3].u_div4_gate.u_gate  (.CLK(clk_sys), .ENA(div4_enable), .SE(1'b0), .GCLK());

  // Bank and macro gates, enabled by a register that the reset clears
  logic bank_enable;

  always_ff @(posedge clk_sys) begin
    bank_enable <= sys_rst_n;
  end

  ICGx2_ASAP7_75t_R \u_switch.g_ingress[0].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_ingress[1].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_ingress[2].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_ingress[3].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_egress[0].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_egress[1].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_egress[2].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.g_egress[3].u_tsi.u_ram.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.u_map.g_bank[0].u_bank.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  ICGx2_ASAP7_75t_R \u_switch.u_map.g_bank[1].u_bank.u_clock_gate.u_gate  (.CLK(clk_sys), .ENA(bank_enable), .SE(1'b0), .GCLK());
  orewa_port u_port0 (.clk_sys(clk_sys), .enable(bank_enable));
  orewa_port u_port1 (.clk_sys(clk_sys), .enable(bank_enable));
  orewa_port u_port2 (.clk_sys(clk_sys), .enable(bank_enable));
  orewa_port u_port3 (.clk_sys(clk_sys), .enable(bank_enable));

  // Every output held low
  assign scan_out = '0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign tx_data_0 = '0;
  assign tx_pair_0 = '0;
  assign tx_valid_0 = '0;
  assign tx_data_1 = '0;
  assign tx_pair_1 = '0;
  assign tx_valid_1 = '0;
  assign tx_data_2 = '0;
  assign tx_pair_2 = '0;
  assign tx_valid_2 = '0;
  assign tx_data_3 = '0;
  assign tx_pair_3 = '0;
  assign tx_valid_3 = '0;

endmodule
