// TSI macro with its request registers and clk_sys address phase
//
// The TSI hands over the request for the next div2 cycle, and the div2
// registers here, beside the macro, drive nothing but its pins, so each pin
// net is short and unbuffered. The macro reads at the clk_sys edge in the
// middle of a div2 cycle and writes at the div2 edge. A phase flop on clk_sys
// picks the read request in the first half of each div2 cycle and the write
// request in the second. The macro's clock is gated by its own chip enable,
// so it sees no edge in a cycle where it would do nothing.
module orewa_tsi_ram (
  input  logic         clk_sys,
  input  logic         clk_div2,
  input  logic         rst_n,
  input  logic         sys_phase,
  input  logic         test_mode,
  input  logic [7:0]   read_addr,
  input  logic         read_enable,
  input  logic [7:0]   write_addr,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Pin registers
  logic         read_enable_q;
  logic         write_enable_q;
  logic [7:0]   read_addr_q;
  logic [7:0]   write_addr_q;
  logic [255:0] write_data_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk_div2) begin
    read_addr_q <= read_addr;
    write_addr_q <= write_addr;
    write_data_q <= write_data;
  end

  // Address phase
  logic       read_phase;
  logic [7:0] macro_addr;
  logic       macro_enable;
  logic       macro_write;

  // sys_phase is sys_count[0], 1 in the clk_sys cycle that ends at a div2 edge
  always_ff @(posedge clk_sys) begin
    read_phase <= sys_phase;
  end

  assign macro_addr = read_phase ? read_addr_q : write_addr_q;
  assign macro_enable = read_phase ? read_enable_q : write_enable_q;
  assign macro_write = ~read_phase & write_enable_q;

  // Macro clock gate
  // macro_enable comes from clk_sys and div2 registers only, so it changes
  // just after a rising edge and must settle before the gate's latch closes
  // at the next one, which the timer checks at the gate's enable pin.
  logic macro_clock;

  orewa_clock_gate u_clock_gate (
    .clk_in(clk_sys),
    .enable(macro_enable),
    .test_enable(test_mode),
    .clk_out(macro_clock)
  );

  // The macro clock rises only where the macro is enabled. Before the
  // first reset and alignment the enable may be unknown.
  macro_clock_rises_enabled : assert property (
    @(posedge macro_clock) disable iff (test_mode) macro_enable || $isunknown(macro_enable)
  );

  fakeram7_256x256 u_macro (
    .clk(macro_clock),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(write_data_q),
    .rd_out(read_data)
  );

endmodule
