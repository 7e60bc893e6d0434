// Protection: failed-port set, OVERRIDE table and the per-slot choice
//
// The failed-port set is sampled at each slot-cycle boundary, as the
// partitions present slot 0, and copied again for the egress sweep that
// belongs to the same boundary. For every slot each direction reads its own
// OVERRIDE entry as the slot is processed and picks the lowest working port
// that is enabled there and has failed, unless port 3 has failed too.
module orewa_protect
  import orewa_pkg::*;
(
  input  logic                   clk_div2,
  input  logic                   rst_div2_n,
  input  logic [3:0]             ing_port_fail,
  input  logic [SLOT_BITS-1:0]   ingress_slot,
  input  logic [SLOT_BITS-1:0]   egress_slot,
  input  logic                   override_write,
  input  logic [SLOT_BITS-1:0]   override_index,
  input  logic [NUM_WORKING-1:0] override_wdata,
  output logic [NUM_WORKING-1:0] override_rdata,
  output logic [3:0]             port_fail,
  output logic [3:0]             failed_set,
  output logic [NUM_WORKING-1:0] ingress_protect,
  output logic [NUM_WORKING-1:0] egress_protect
);

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  // Failed-port sets
  logic [3:0] port_fail_q;
  logic [3:0] failed_q;
  logic [3:0] egress_failed_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      port_fail_q <= '0;
      failed_q <= '0;
      egress_failed_q <= '0;
    end else begin
      port_fail_q <= ing_port_fail;
      if (ingress_slot == '0) begin
        failed_q <= port_fail_q;
      end
      if (egress_slot == '0) begin
        egress_failed_q <= failed_q;
      end
    end
  end

  assign port_fail = port_fail_q;
  assign failed_set = failed_q;

  // OVERRIDE table
  logic [NUM_WORKING-1:0] table_q [NUM_SLOTS];

  always_ff @(posedge clk_div2) begin
    for (int n = 0; n < NUM_SLOTS; n++) begin
      if (!rst_q) begin
        table_q[n] <= '0;
      end else if (override_write && override_index == SLOT_BITS'(n)) begin
        table_q[n] <= override_wdata;
      end
    end
  end

  assign override_rdata = table_q[override_index];

  // Entry of the slot each direction processes next
  logic [NUM_WORKING-1:0] ingress_entry_q;
  logic [NUM_WORKING-1:0] egress_entry_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      ingress_entry_q <= '0;
      egress_entry_q <= '0;
    end else begin
      ingress_entry_q <= table_q[ingress_slot];
      egress_entry_q <= table_q[egress_slot];
    end
  end

  // Lowest enabled working port that has failed
  function automatic logic [NUM_WORKING-1:0] choose(
    input logic [NUM_WORKING-1:0] entry,
    input logic [3:0]             failed
  );
    logic [NUM_WORKING-1:0] candidates;
    logic [NUM_WORKING-1:0] chosen;
    candidates = entry & failed[NUM_WORKING-1:0];
    chosen = '0;
    if (!failed[PROTECT_PORT]) begin
      chosen = candidates & (~candidates + 1'b1);
    end
    return chosen;
  endfunction

  assign ingress_protect = choose(ingress_entry_q, failed_q);
  assign egress_protect = choose(egress_entry_q, egress_failed_q);

endmodule
