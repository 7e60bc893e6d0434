// Commit sequencing
//
// An accepted request waits for the next row 0 of the map read, where the
// read bank swaps and the commit mark starts down the TSI pipelines. The
// commit owns the shadow bank from the request until the copy has issued its
// last row, and stays pending until every partition has had ctl_commit. A
// second request can be taken once the copy is over, so the two can be
// pending together, but it only lands after the first has reached every
// partition.
module orewa_commit (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        request,
  input  logic        map_next_first,
  input  logic        copy_done,
  input  logic [3:0]  ctl_commit,
  output logic        commit_go,
  output logic        ready,
  output logic        pending,
  output logic        owned,
  output logic [15:0] count
);

  logic rst_q;

  always_ff @(posedge clk_div2) begin
    rst_q <= rst_div2_n;
  end

  logic       waiting;
  logic       landed;
  logic       copying;
  logic [3:0] received;
  logic [3:0] received_next;

  assign commit_go = waiting & ~landed & map_next_first;
  assign received_next = received | ctl_commit;

  always_ff @(posedge clk_div2) begin
    if (!rst_q) begin
      waiting <= 1'b0;
      landed <= 1'b0;
      copying <= 1'b0;
      received <= '0;
      count <= '0;
    end else begin
      if (request) begin
        waiting <= 1'b1;
      end else if (commit_go) begin
        waiting <= 1'b0;
      end

      if (commit_go) begin
        landed <= 1'b1;
        copying <= 1'b1;
        received <= '0;
        count <= count + 1'b1;
      end else begin
        if (copy_done) begin
          copying <= 1'b0;
        end
        if (landed && received_next == 4'hF) begin
          landed <= 1'b0;
          received <= '0;
        end else if (landed) begin
          received <= received_next;
        end
      end
    end
  end

  assign ready = ~waiting & ~copying;
  assign pending = waiting | landed;
  assign owned = waiting | copying;

endmodule
