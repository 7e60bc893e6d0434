// Routing map: active and shadow banks, read pipeline, shadow port
//
// The active bank is read every div2 cycle in row order, one row ahead of the
// TSI pairs, and the row goes out with its page, first-row and commit marks.
// The shadow bank's single port serves, in turn, the post-reset fill of both
// banks, the copy after a commit and the register accesses. A commit swaps
// the banks as row 0 is read, and the rows read in that slot cycle are then
// written into the new shadow so that both banks agree again.
module orewa_map
  import orewa_pkg::*;
(
  input  logic                    clk_div2,
  input  logic                    rst_div2_n,
  input  logic                    test_mode,
  input  logic [SLOT_BITS:0]      tap_map,
  input  logic                    commit_go,
  output logic                    map_next_first,
  input  logic                    access_start,
  input  logic                    access_write,
  input  logic                    access_high,
  input  logic [SLOT_BITS-1:0]    access_row,
  input  logic [31:0]             access_wdata,
  output logic                    access_done,
  output logic [31:0]             access_rdata,
  output logic                    filling,
  output logic                    copy_done,
  output logic [MAP_ROW_BITS-1:0] row,
  output logic [3:0]              row_page,
  output logic [3:0]              row_first,
  output logic [3:0]              row_commit
);

  localparam logic [MAP_ROW_BITS-1:0] NO_CONNECTION = 64'hFFFF_FFF0_0FFF_FFFF;
  localparam logic [SLOT_BITS-1:0] LAST_ROW = SLOT_BITS'(NUM_SLOTS - 1);

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  // Post-reset fill of both banks
  logic                 fill_active;
  logic [SLOT_BITS-1:0] fill_row;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      fill_active <= 1'b1;
      fill_row <= '0;
    end else if (fill_active) begin
      fill_active <= fill_row != LAST_ROW;
      fill_row <= fill_row + 1'b1;
    end
  end

  assign filling = fill_active;

  // Read bank select
  logic active;
  logic next_active;

  assign next_active = active ^ commit_go;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      active <= 1'b0;
    end else begin
      active <= next_active;
    end
  end

  assign map_next_first = tap_map[SLOT_BITS-1:0] == '0;

  // Read pipeline marks: m0 with the bank request, m1 during the access,
  // m2 with the row
  logic                    copy_m0;
  logic                    copy_m1;
  logic                    copy_m2;
  logic                    live_m0;
  logic                    live_m1;
  logic                    bank_m0;
  logic                    bank_m1;
  logic                    page_m0;
  logic                    page_m1;
  logic                    first_m0;
  logic                    first_m1;
  logic                    commit_m0;
  logic                    commit_m1;
  logic [SLOT_BITS-1:0]    row_m0;
  logic [SLOT_BITS-1:0]    row_m1;
  logic [SLOT_BITS-1:0]    row_m2;
  logic [MAP_ROW_BITS-1:0] row_q;
  logic [3:0]              page_q;
  logic [3:0]              first_q;
  logic [3:0]              commit_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      copy_m0 <= 1'b0;
      copy_m1 <= 1'b0;
      copy_m2 <= 1'b0;
      live_m0 <= 1'b0;
      live_m1 <= 1'b0;
      bank_m0 <= 1'b0;
      bank_m1 <= 1'b0;
      page_m0 <= 1'b0;
      page_m1 <= 1'b0;
      first_m0 <= 1'b0;
      first_m1 <= 1'b0;
      commit_m0 <= 1'b0;
      commit_m1 <= 1'b0;
      row_m0 <= '0;
      row_m1 <= '0;
      row_m2 <= '0;
      page_q <= '0;
      first_q <= '0;
      commit_q <= '0;
    end else begin
      copy_m0 <= commit_go | (copy_m0 & (row_m0 != LAST_ROW));
      live_m0 <= ~fill_active;
      bank_m0 <= next_active;
      // Map rows read the I_p page that the previous slot count wrote
      page_m0 <= ~tap_map[SLOT_BITS];
      first_m0 <= map_next_first;
      commit_m0 <= commit_go;
      row_m0 <= tap_map[SLOT_BITS-1:0];
      copy_m1 <= copy_m0;
      live_m1 <= live_m0;
      bank_m1 <= bank_m0;
      page_m1 <= page_m0;
      first_m1 <= first_m0;
      commit_m1 <= commit_m0;
      row_m1 <= row_m0;
      copy_m2 <= copy_m1;
      row_m2 <= row_m1;
      page_q <= {4{page_m1}};
      first_q <= {4{first_m1}};
      commit_q <= {4{commit_m1}};
    end
  end

  assign copy_done = copy_m2 & (row_m2 == LAST_ROW);

  // Register access state
  logic [31:0] staging;
  logic        access_bank_write;
  logic        access_q1;
  logic        access_q2;
  logic        access_write_q1;
  logic        access_high_q1;
  logic        access_high_q2;
  logic        access_bank_q1;
  logic        access_bank_q2;

  assign access_bank_write = access_write & access_high;

  always_ff @(posedge clk_div2) begin
    if (access_start && access_write && !access_high) begin
      staging <= access_wdata;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      access_q1 <= 1'b0;
      access_q2 <= 1'b0;
    end else begin
      access_q1 <= access_start;
      access_q2 <= access_q1 & ~access_write_q1;
    end
  end

  always_ff @(posedge clk_div2) begin
    access_write_q1 <= access_write;
    access_high_q1 <= access_high;
    access_high_q2 <= access_high_q1;
    access_bank_q1 <= ~next_active;
    access_bank_q2 <= access_bank_q1;
  end

  // Bank ports
  logic [1:0]                   bank_enable_q;
  logic [1:0]                   bank_write_q;
  logic [1:0][SLOT_BITS-1:0]    bank_addr_q;
  logic [1:0][MAP_ROW_BITS-1:0] bank_wdata_q;
  logic [1:0][MAP_ROW_BITS-1:0] bank_rdata;

  always_ff @(posedge clk_div2) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_q) begin
        bank_enable_q[b] <= 1'b0;
        bank_write_q[b] <= 1'b0;
        bank_addr_q[b] <= '0;
      end else if (fill_active) begin
        bank_enable_q[b] <= 1'b1;
        bank_write_q[b] <= 1'b1;
        bank_addr_q[b] <= fill_row;
      end else if (next_active == 1'(b)) begin
        bank_enable_q[b] <= 1'b1;
        bank_write_q[b] <= 1'b0;
        bank_addr_q[b] <= tap_map[SLOT_BITS-1:0];
      end else if (copy_m2) begin
        bank_enable_q[b] <= 1'b1;
        bank_write_q[b] <= 1'b1;
        bank_addr_q[b] <= row_m2;
      end else begin
        bank_enable_q[b] <= access_start & ~(access_write & ~access_high);
        bank_write_q[b] <= access_bank_write;
        bank_addr_q[b] <= access_row;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int b = 0; b < 2; b++) begin
      if (fill_active) begin
        bank_wdata_q[b] <= NO_CONNECTION;
      end else if (copy_m2) begin
        bank_wdata_q[b] <= row_q;
      end else begin
        bank_wdata_q[b] <= {access_wdata, staging};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    orewa_map_ram u_bank (
      .clk(clk_div2),
      .enable(bank_enable_q[b]),
      .test_mode(test_mode),
      .write(bank_write_q[b]),
      .addr(bank_addr_q[b]),
      .write_data(bank_wdata_q[b]),
      .read_data(bank_rdata[b])
    );
  end

  // Row capture; nothing is connected until the fill is over
  always_ff @(posedge clk_div2) begin
    row_q <= live_m1 ? bank_rdata[bank_m1] : NO_CONNECTION;
  end

  assign row = row_q;
  assign row_page = page_q;
  assign row_first = first_q;
  assign row_commit = commit_q;

  assign access_done = (access_q1 & access_write_q1) | access_q2;
  assign access_rdata = access_high_q2 ? bank_rdata[access_bank_q2][63:32] : bank_rdata[access_bank_q2][31:0];

endmodule
