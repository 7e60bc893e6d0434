// Ring macro wrapper: one fakeregfile_128x64, written on wclk, read on rclk
module orewa_ring_ram (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_mode
);

  // Read clock gate
  // The macro draws its clock energy on every edge, read or not, so the read
  // clock passes only the edges that read. The write clock stays ungated
  // because nearly every rx_clk cycle writes.
  logic read_clock;

  orewa_clock_gate u_read_gate (
    .clk_in(rclk),
    .enable(ren),
    .test_enable(test_mode),
    .clk_out(read_clock)
  );

  read_clock_rises_on_read : assert property (
    @(posedge read_clock) disable iff (test_mode) ren || $isunknown(ren)
  );

  // In shift the gate passes every high phase
  read_clock_open_in_shift : assert property (
    @(negedge rclk) (test_mode && $past(test_mode)) |-> read_clock
  );

  // Every write is a whole word
  fakeregfile_128x64 u_macro (
    .wclk(wclk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rclk(read_clock),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(rdata)
  );

endmodule
