// Routing map bank, its clock gated by its own enable
module orewa_map_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_mode,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic macro_clock;

  orewa_clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(enable),
    .test_enable(test_mode),
    .clk_out(macro_clock)
  );

  macro_clock_rises_enabled : assert property (
    @(posedge macro_clock) disable iff (test_mode) enable || $isunknown(enable)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clock),
    .ce_in(enable),
    .we_in(write),
    .addr_in(addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
