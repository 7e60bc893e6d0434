// Egress: service masks, AIS insertion and the div2 to div4 gearbox.
// A slot out of service, unwritten or with a failed source leaves as AIS,
// all ones in the payload with lanes from the pacer. Slot 2k is held for one
// div2 cycle and leaves with slot 2k+1 on the next div4 edge.
module orewa_egress
  import orewa_pkg::*;
(
  input  logic                 clk_div2,
  input  logic                 clk_div4,
  input  logic                 div2_rst_n,
  input  logic                 div4_rst_n,

  input  logic                 ctl_commit,
  input  logic [WORD_BITS-1:0] egr_data,
  input  logic [LANES-1:0]     egr_valid,
  input  logic                 egr_fail,
  input  logic                 egr_written,
  input  logic [SLOT_BITS-1:0] egr_slot,

  input  logic [2:0]           mask_write,
  input  logic [31:0]          mask_wdata,
  output logic [NUM_SLOTS-1:0] shadow_mask,
  output logic [NUM_SLOTS-1:0] active_mask,

  output logic [TX_BITS-1:0]   tx_data,
  output logic [PAIR_BITS-1:0] tx_pair,
  output logic [2*LANES-1:0]   tx_valid
);

  localparam int MASK_WORDS = 3;
  localparam int MASK_SPAN = 1 << SLOT_BITS;

  logic                 div2_rst_q;
  logic                 div4_rst_q;

  logic [WORD_BITS-1:0] data_e0;
  logic [LANES-1:0]     valid_e0;
  logic                 fail_e0;
  logic                 written_e0;
  logic [SLOT_BITS-1:0] slot_e0;
  logic                 commit_e0;

  logic [MASK_SPAN-1:0] shadow_span;
  logic [MASK_SPAN-1:0] active_span;
  logic                 in_service;
  logic                 ais;
  logic                 two_lanes;

  logic [WORD_BITS-1:0] data_e1;
  logic [LANES-1:0]     valid_e1;
  logic [SLOT_BITS-1:0] slot_e1;

  logic [WORD_BITS-1:0] hold_data;
  logic [LANES-1:0]     hold_valid;
  logic [PAIR_BITS-1:0] hold_pair;
  logic                 pair_ok;

  always_ff @(posedge clk_div2) begin
    div2_rst_q <= div2_rst_n;
  end

  always_ff @(posedge clk_div4) begin
    div4_rst_q <= div4_rst_n;
  end

  // Input registers
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_e0 <= '0;
      fail_e0 <= 1'b0;
      written_e0 <= 1'b0;
      slot_e0 <= '0;
      commit_e0 <= 1'b0;
    end else begin
      valid_e0 <= egr_valid;
      fail_e0 <= egr_fail;
      written_e0 <= egr_written;
      slot_e0 <= egr_slot;
      commit_e0 <= ctl_commit;
    end
    data_e0 <= egr_data;
  end

  // Service masks. A commit copies the shadow as it stood before a write in
  // the same cycle.
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      shadow_mask <= '0;
    end else begin
      for (int word = 0; word < MASK_WORDS; word++) begin
        if (mask_write[word]) begin
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            if (word * 32 + bit_index < NUM_SLOTS) begin
              shadow_mask[word*32+bit_index] <= mask_wdata[bit_index];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      active_mask <= '0;
    end else if (commit_e0) begin
      active_mask <= shadow_mask;
    end
  end

  // AIS decision, the committing word already under the new mask
  assign shadow_span = MASK_SPAN'(shadow_mask);
  assign active_span = MASK_SPAN'(active_mask);
  assign in_service = commit_e0 ? shadow_span[slot_e0] : active_span[slot_e0];
  assign ais = !in_service || !written_e0 || fail_e0;

  orewa_ais_pacer u_pacer (
    .clk(clk_div2),
    .rst_n(div2_rst_q),
    .slot(slot_e0),
    .two_lanes(two_lanes)
  );

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      valid_e1 <= '0;
      slot_e1 <= '0;
    end else begin
      valid_e1 <= ais ? {two_lanes, 1'b1} : valid_e0;
      slot_e1 <= slot_e0;
    end
    data_e1 <= ais ? '1 : data_e0;
  end

  // Even slot held for its pair
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_q) begin
      hold_valid <= '0;
      hold_pair <= '0;
    end else if (!slot_e1[0]) begin
      hold_valid <= valid_e1;
      hold_pair <= slot_e1[SLOT_BITS-1:1];
    end
    if (!slot_e1[0]) begin
      hold_data <= data_e1;
    end
  end

  // Output registers on div4
  assign pair_ok = slot_e1[0] && (hold_pair == slot_e1[SLOT_BITS-1:1]);

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_q) begin
      tx_valid <= '0;
      tx_pair <= '0;
    end else begin
      tx_valid <= pair_ok ? {valid_e1, hold_valid} : '0;
      tx_pair <= slot_e1[SLOT_BITS-1:1];
    end
    tx_data <= {data_e1, hold_data};
  end

endmodule
