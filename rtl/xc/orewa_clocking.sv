// Top clocking: divider, clock gates, phase signals and reset synchronizers
//
// div2 and div4 are clk_sys passed by clock gates that the divider enables
// on every second and fourth edge, and test_mode opens them in shift. The
// top's own trees start at one pair of gates, and each partition gets three
// gates of its own beside its clock pins, the clk_sys one always open, so
// that its three pins see one cell. Every phase output is a register of its
// own. Each reset is synchronized in its clock and registered once more; the
// core reset never reaches the divider or the phase registers.
module orewa_clocking (
  input  logic       clk_sys,
  input  logic       sys_rst_n,
  input  logic       s_axi_aresetn,
  input  logic       div_align_pulse,
  input  logic       test_mode,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [3:0] port_clk_sys,
  output logic [3:0] port_clk_div2,
  output logic [3:0] port_clk_div4,
  output logic       rst_sys_n,
  output logic       rst_div2_n,
  output logic       rst_div4_n,
  output logic       rst_axi_n,
  output logic [1:0] sys_count,
  output logic       div2_phase
);

  logic div2_enable;
  logic div4_enable;
  logic [1:0] count_next;
  logic phase_load;
  logic rst_sys_sync_n;
  logic rst_div2_sync_n;
  logic rst_div4_sync_n;
  logic rst_axi_sync_n;

  // Divider
  orewa_divider u_divider (
    .clk_sys(clk_sys),
    .div_align_pulse(div_align_pulse),
    .div2_enable(div2_enable),
    .div4_enable(div4_enable),
    .count_next(count_next),
    .phase_load(phase_load)
  );

  // Gates of the top's own trees
  orewa_clock_gate u_div2_gate (
    .clk_in(clk_sys),
    .enable(div2_enable),
    .test_enable(test_mode),
    .clk_out(clk_div2)
  );

  orewa_clock_gate u_div4_gate (
    .clk_in(clk_sys),
    .enable(div4_enable),
    .test_enable(test_mode),
    .clk_out(clk_div4)
  );

  // Gates beside each partition's clock pins
  for (genvar port = 0; port < 4; port++) begin : g_port
    orewa_clock_gate u_sys_gate (
      .clk_in(clk_sys),
      .enable(1'b1),
      .test_enable(1'b0),
      .clk_out(port_clk_sys[port])
    );

    orewa_clock_gate u_div2_gate (
      .clk_in(clk_sys),
      .enable(div2_enable),
      .test_enable(test_mode),
      .clk_out(port_clk_div2[port])
    );

    orewa_clock_gate u_div4_gate (
      .clk_in(clk_sys),
      .enable(div4_enable),
      .test_enable(test_mode),
      .clk_out(port_clk_div4[port])
    );
  end

  // Each gated clock rises only where sys_count becomes 0 or 2 (div2) or 0
  // (div4), and so never while an alignment holds the count at 3. The
  // constraints assert this waveform and the timer takes it as given. In
  // shift test_mode opens every gate. Before the first alignment the count
  // may be unknown.
  div2_rises_on_count_0_or_2 : assert property (
    @(posedge clk_div2) disable iff (test_mode) (count_next == 2'd0) || (count_next == 2'd2) || $isunknown(count_next)
  );

  div4_rises_on_count_0 : assert property (
    @(posedge clk_div4) disable iff (test_mode) (count_next == 2'd0) || $isunknown(count_next)
  );

  for (genvar port = 0; port < 4; port++) begin : g_port_check
    port_div2_rises_on_count_0_or_2 : assert property (
      @(posedge port_clk_div2[port]) disable iff (test_mode) (count_next == 2'd0) || (count_next == 2'd2) || $isunknown(count_next)
    );

    port_div4_rises_on_count_0 : assert property (
      @(posedge port_clk_div4[port]) disable iff (test_mode) (count_next == 2'd0) || $isunknown(count_next)
    );
  end

  // Phase registers
  always_ff @(posedge clk_sys) begin
    sys_count <= count_next;
  end

  always_ff @(posedge clk_div2) begin
    if (phase_load) begin
      div2_phase <= 1'b0;
    end else begin
      div2_phase <= ~div2_phase;
    end
  end

  // Core reset in each clock
  orewa_reset_sync u_reset_sys (
    .clk(clk_sys),
    .async_rst_n(sys_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_sys_sync_n)
  );

  orewa_reset_sync u_reset_div2 (
    .clk(clk_div2),
    .async_rst_n(sys_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_div2_sync_n)
  );

  orewa_reset_sync u_reset_div4 (
    .clk(clk_div4),
    .async_rst_n(sys_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_div4_sync_n)
  );

  // AXI4-Lite reset
  orewa_reset_sync u_reset_axi (
    .clk(clk_div2),
    .async_rst_n(s_axi_aresetn),
    .test_mode(test_mode),
    .sync_rst_n(rst_axi_sync_n)
  );

  // Fan-out stage
  always_ff @(posedge clk_sys) begin
    rst_sys_n <= rst_sys_sync_n;
  end

  always_ff @(posedge clk_div2) begin
    rst_div2_n <= rst_div2_sync_n;
    rst_axi_n <= rst_axi_sync_n;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4_n <= rst_div4_sync_n;
  end

endmodule
