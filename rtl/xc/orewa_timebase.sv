// Chip slot counter, multiframe capture and the slot delay line
//
// The counter gives the slot that the partitions are asked for, and ctl_slot
// carries it to them one stage later. Every other unit takes its slot, with
// the page bit issued beside it, from a tap of one delay line, so each
// pipeline swaps pages exactly when its own slot count wraps. mframe_pulse is
// caught on clk_sys and the counter is loaded with 0 only on a div4 edge.
module orewa_timebase
  import orewa_pkg::*;
(
  input  logic                      clk_sys,
  input  logic                      clk_div2,
  input  logic                      rst_sys_n,
  input  logic                      rst_div2_n,
  input  logic [1:0]                sys_count,
  input  logic                      div2_phase,
  input  logic                      mframe_pulse,
  output logic [3:0][SLOT_BITS-1:0] ctl_slot,
  output logic [SLOT_BITS:0]        tap_map,
  output logic [SLOT_BITS-1:0]      tap_ingress,
  output logic [SLOT_BITS:0]        tap_write,
  output logic [SLOT_BITS:0]        tap_lookup,
  output logic [SLOT_BITS:0]        tap_egress
);

  // An odd partition latency gets one more stage in front of ctl_slot, so that
  // the egress offset stays even and slot 2k leaves in the first div2 cycle
  // of a div4 cycle.
  localparam int CTL_STAGE = 1 + (ING_LATENCY % 2);
  localparam int ING_STAGE = CTL_STAGE + ING_LATENCY + 1;
  localparam int LAST_STAGE = ING_STAGE + 3;
  localparam int LAST_SLOT = NUM_SLOTS - 1;

  logic sys_rst_q;
  logic div2_rst_q;

  always_ff @(posedge clk_sys) begin
    sys_rst_q <= rst_sys_n;
  end

  always_ff @(posedge clk_div2) begin
    div2_rst_q <= rst_div2_n;
  end

  // Multiframe pulse on clk_sys
  logic pin_q;
  logic pin_d;
  logic window_q;
  logic window_level;
  logic window_rise;
  logic mframe_hold;

  always_ff @(posedge clk_sys) begin
    pin_q <= mframe_pulse;
    pin_d <= pin_q;
  end

  // The held pulse changes only on the clk_sys edge between div2 edges, so
  // the div2 counter never samples it while it moves.
  assign window_level = pin_q | pin_d;
  assign window_rise = window_level & ~window_q;

  always_ff @(posedge clk_sys) begin
    if (!sys_rst_q) begin
      window_q <= 1'b0;
      mframe_hold <= 1'b0;
    end else if (!sys_count[0]) begin
      window_q <= window_level;
      mframe_hold <= window_rise | (mframe_hold & (sys_count == 2'd2));
    end
  end

  // Chip slot counter
  logic [SLOT_BITS-1:0] slot_count;
  logic                 slot_page;
  logic                 load_zero;

  assign load_zero = mframe_hold & div2_phase;

  // In reset the counter follows div2_phase, so that even slots fall in the
  // first half of a div4 cycle from the first cycle after release.
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      slot_count <= div2_phase ? '0 : SLOT_BITS'(1);
      slot_page <= 1'b0;
    end else if (load_zero || slot_count == SLOT_BITS'(LAST_SLOT)) begin
      slot_count <= '0;
      slot_page <= ~slot_page;
    end else begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // Slot delay line: stage i holds the count of i cycles before
  logic [SLOT_BITS:0] stage [1:LAST_STAGE];

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      for (int i = 1; i <= LAST_STAGE; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[1] <= {slot_page, slot_count};
      for (int i = 2; i <= LAST_STAGE; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // ctl_slot output registers, one beside each partition
  logic [SLOT_BITS-1:0]      ctl_source;
  logic [3:0][SLOT_BITS-1:0] ctl_slot_q;

  if (CTL_STAGE == 1) begin : g_ctl_direct
    assign ctl_source = slot_count;
  end else begin : g_ctl_padded
    assign ctl_source = stage[CTL_STAGE-1][SLOT_BITS-1:0];
  end

  always_ff @(posedge clk_div2) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!div2_rst_q) begin
        ctl_slot_q[p] <= '0;
      end else begin
        ctl_slot_q[p] <= ctl_source;
      end
    end
  end

  assign ctl_slot = ctl_slot_q;

  // Taps, each one cycle before the register that uses it
  assign tap_map = stage[ING_STAGE-2];
  assign tap_ingress = stage[ING_STAGE-1][SLOT_BITS-1:0];
  assign tap_write = stage[ING_STAGE+1];
  assign tap_lookup = stage[ING_STAGE+2];
  assign tap_egress = stage[ING_STAGE+3];

endmodule
