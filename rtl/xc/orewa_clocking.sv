// Top clocking: dividers, clock muxes, phase signals and reset synchronizers
//
// div2 and div4 leave divider flops on clk_sys and pass a clock mux, whose
// shift leg carries clk_sys through a delay matched to the flop, so both
// modes keep one insertion delay. Every phase output is a register of its
// own. Each reset is synchronized in its clock and registered once more;
// the core reset never reaches the dividers or the phase registers.
module orewa_clocking (
  input  logic       clk_sys,
  input  logic       sys_rst_n,
  input  logic       s_axi_aresetn,
  input  logic       div_align_pulse,
  input  logic       test_mode,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       rst_sys_n,
  output logic       rst_div2_n,
  output logic       rst_div4_n,
  output logic       rst_axi_n,
  output logic [1:0] sys_count,
  output logic       div2_phase
);

  logic div2_flop;
  logic div4_flop;
  logic [1:0] count_next;
  logic phase_load;
  logic clk_sys_div2_leg;
  logic clk_sys_div4_leg;
  logic rst_sys_sync_n;
  logic rst_div2_sync_n;
  logic rst_div4_sync_n;
  logic rst_axi_sync_n;

  // Dividers
  orewa_divider u_divider (
    .clk_sys(clk_sys),
    .div_align_pulse(div_align_pulse),
    .div2_flop(div2_flop),
    .div4_flop(div4_flop),
    .count_next(count_next),
    .phase_load(phase_load)
  );

  // Clock muxes with the matched shift leg
  orewa_clock_delay u_div2_delay (
    .clk_in(clk_sys),
    .clk_out(clk_sys_div2_leg)
  );

  orewa_clock_mux u_div2_mux (
    .clk_a(div2_flop),
    .clk_b(clk_sys_div2_leg),
    .select_b(test_mode),
    .clk_out(clk_div2)
  );

  orewa_clock_delay u_div4_delay (
    .clk_in(clk_sys),
    .clk_out(clk_sys_div4_leg)
  );

  orewa_clock_mux u_div4_mux (
    .clk_a(div4_flop),
    .clk_b(clk_sys_div4_leg),
    .select_b(test_mode),
    .clk_out(clk_div4)
  );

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
