// TSI macro with its clk_sys address phase
//
// The macro reads at the clk_sys edge in the middle of a div2 cycle and
// writes at the div2 edge. A phase flop on clk_sys beside the macro picks the
// read request in the first half of each div2 cycle and the write request in
// the second, so every request comes straight from a div2 register.
module orewa_tsi_ram (
  input  logic         clk_sys,
  input  logic         sys_phase,
  input  logic [7:0]   read_addr,
  input  logic         read_enable,
  input  logic [7:0]   write_addr,
  input  logic         write_enable,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       read_phase;
  logic [7:0] macro_addr;
  logic       macro_enable;
  logic       macro_write;

  // sys_phase is sys_count[0], 1 in the clk_sys cycle that ends at a div2 edge
  always_ff @(posedge clk_sys) begin
    read_phase <= sys_phase;
  end

  assign macro_addr = read_phase ? read_addr : write_addr;
  assign macro_enable = read_phase ? read_enable : write_enable;
  assign macro_write = ~read_phase & write_enable;

  fakeram7_256x256 u_macro (
    .clk(clk_sys),
    .ce_in(macro_enable),
    .we_in(macro_write),
    .addr_in(macro_addr),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
