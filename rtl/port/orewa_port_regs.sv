// Partition configuration registers on div2
module orewa_port_regs
  import orewa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  output logic [2:0]               mask_write,
  output logic [31:0]              mask_wdata,
  input  logic [NUM_SLOTS-1:0]     shadow_mask,
  input  logic [NUM_SLOTS-1:0]     active_mask,

  input  logic                     port_fail,
  input  logic                     aligned,
  input  logic [15:0]              dropped_count,
  input  logic [15:0]              seq_errors,
  input  logic [15:0]              realign_count
);

  logic                     rst_q;
  logic                     request_valid;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [31:0]              request_wdata;
  logic [95:0]              shadow_words;
  logic [95:0]              active_words;
  logic [31:0]              read_value;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // Shadow mask writes
  for (genvar word = 0; word < 3; word++) begin : g_mask_write
    assign mask_write[word] = request_valid && request_write && (request_addr == CFG_ADDR_BITS'(word));
  end

  assign mask_wdata = request_wdata;

  // Read multiplexer
  assign shadow_words = 96'(shadow_mask);
  assign active_words = 96'(active_mask);

  always_comb begin
    case (request_addr)
      4'd0: read_value = shadow_words[31:0];
      4'd1: read_value = shadow_words[63:32];
      4'd2: read_value = shadow_words[95:64];
      4'd3: read_value = active_words[31:0];
      4'd4: read_value = active_words[63:32];
      4'd5: read_value = active_words[95:64];
      4'd6: read_value = {30'd0, aligned, port_fail};
      4'd7: read_value = {16'd0, dropped_count};
      4'd8: read_value = {16'd0, seq_errors};
      4'd9: read_value = {16'd0, realign_count};
      default: read_value = '0;
    endcase
  end

  // Acknowledge two cycles after the request cycle
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request_valid;
      cfg_rdata <= (request_valid && !request_write) ? read_value : '0;
    end
  end

endmodule
