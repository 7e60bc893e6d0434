// Register bus decode for COMMIT, COMMIT_COUNT, PROTECT_STATUS, OVERRIDE and
// the shadow map window
//
// A request that must wait is simply not answered: COMMIT writes while the
// fill runs or a commit owns the shadow bank, map accesses while the fill
// runs or a commit owns the shadow bank. Writes to the read-only registers
// are dropped.
module orewa_switch_regs
  import orewa_pkg::*;
(
  input  logic                     clk_div2,
  input  logic                     rst_div2_n,
  input  logic                     reg_valid,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  output logic                     reg_error,
  input  logic                     commit_ready,
  input  logic                     commit_pending,
  input  logic                     commit_owned,
  input  logic [15:0]              commit_count,
  output logic                     commit_request,
  input  logic [3:0]               port_fail,
  input  logic [3:0]               failed_set,
  output logic                     override_write,
  output logic [SLOT_BITS-1:0]     override_index,
  output logic [NUM_WORKING-1:0]   override_wdata,
  input  logic [NUM_WORKING-1:0]   override_rdata,
  input  logic                     map_filling,
  output logic                     map_start,
  output logic                     map_write,
  output logic                     map_high,
  output logic [SLOT_BITS-1:0]     map_row,
  output logic [31:0]              map_wdata,
  input  logic                     map_done,
  input  logic [31:0]              map_rdata
);

  // Word addresses
  localparam logic [REG_ADDR_BITS-1:0] ADDR_COMMIT = 14'h004;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_COMMIT_COUNT = 14'h005;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_PROTECT_STATUS = 14'h008;
  localparam logic [6:0] OVERRIDE_BASE = 7'h02;
  localparam logic [5:0] MAP_BASE = 6'h04;

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  // Decode
  logic hit_commit;
  logic hit_count;
  logic hit_status;
  logic hit_override;
  logic hit_map;
  logic bad_address;

  assign hit_commit = reg_addr == ADDR_COMMIT;
  assign hit_count = reg_addr == ADDR_COMMIT_COUNT;
  assign hit_status = reg_addr == ADDR_PROTECT_STATUS;
  assign hit_override = reg_addr[13:7] == OVERRIDE_BASE && reg_addr[6:0] < 7'(NUM_SLOTS);
  assign hit_map = reg_addr[13:8] == MAP_BASE && reg_addr[7:1] < 7'(NUM_SLOTS);
  assign bad_address = ~(hit_commit | hit_count | hit_status | hit_override | hit_map);

  // Acceptance
  logic busy;
  logic accept;
  logic commit_wait;
  logic map_wait;
  logic answer_now;

  assign accept = reg_valid & ~reg_ack & ~busy;
  assign commit_wait = hit_commit & reg_write & reg_wdata[0] & (~commit_ready | map_filling);
  assign map_wait = hit_map & (commit_owned | map_filling);
  assign answer_now = accept & ~hit_map & ~commit_wait;

  assign commit_request = answer_now & hit_commit & reg_write & reg_wdata[0];
  assign override_write = answer_now & hit_override & reg_write;
  assign override_index = reg_addr[6:0];
  assign override_wdata = reg_wdata[NUM_WORKING-1:0];

  assign map_start = accept & hit_map & ~map_wait;
  assign map_write = reg_write;
  assign map_high = reg_addr[0];
  assign map_row = reg_addr[7:1];
  assign map_wdata = reg_wdata;

  // Read data of the registers answered at once
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (!reg_write) begin
      if (hit_commit) begin
        local_rdata[2:0] = {map_filling, commit_owned, commit_pending};
      end
      if (hit_count) begin
        local_rdata[15:0] = commit_count;
      end
      if (hit_status) begin
        local_rdata[11:8] = port_fail;
        local_rdata[3:0] = failed_set;
      end
      if (hit_override) begin
        local_rdata[NUM_WORKING-1:0] = override_rdata;
      end
    end
  end

  // Response
  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      busy <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      busy <= (busy & ~map_done) | map_start;
      reg_ack <= answer_now | map_done;
      reg_error <= answer_now & bad_address;
      if (map_done) begin
        reg_rdata <= map_write ? '0 : map_rdata;
      end else if (answer_now) begin
        reg_rdata <= bad_address ? '0 : local_rdata;
      end
    end
  end

endmodule
