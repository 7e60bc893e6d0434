// AXI4-Lite slave on div2, one transfer at a time, onto the register bus
//
// Every ready rises for one cycle in answer to a valid sampled the cycle
// before, so a write takes its address and data in either order, and a read
// and a write that arrive together go in turn. The handshake and response
// state is reset by the AXI4-Lite reset alone, while the register-bus
// request belongs to the core reset. No new transfer is taken while the core
// is in reset or settling, and one caught by a core reset ends with SLVERR.
module orewa_axi_slave (
  input  logic        clk_div2,
  input  logic        rst_axi_n,
  input  logic        rst_core_n,
  input  logic        rst_core_div4_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDRESS,
    WRITE_CHANNELS,
    REQUEST,
    RESPONSE
  } state_t;

  state_t state;
  logic [2:0] settle;
  logic core_ready;
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic aw_done;
  logic w_done;
  logic last_read;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic aw_done_next;
  logic w_done_next;
  logic want_write;
  logic want_read;
  logic can_grant;
  logic grant_read;
  logic grant_write;
  logic read_complete;
  logic write_complete;
  logic issue;
  logic bvalid_q;
  logic rvalid_q;
  logic [1:0] bresp_q;
  logic [1:0] rresp_q;
  logic [31:0] rdata_q;

  // Core readiness: the div4 reset releases last, and the partitions'
  // own synchronizers may lag the top's by one cycle of their clock.
  always_ff @(posedge clk_div2) begin
    if (!rst_core_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[1:0], rst_core_div4_n};
    end
  end

  assign core_ready = rst_core_n & settle[2];

  // Handshakes
  assign s_axi_arready = arready_q & core_ready;
  assign s_axi_awready = awready_q & (core_ready | w_done);
  assign s_axi_wready = wready_q & (core_ready | aw_done);

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign aw_done_next = aw_done | aw_take;
  assign w_done_next = w_done | w_take;

  // Arbitration
  assign want_write = s_axi_awvalid | s_axi_wvalid;
  assign want_read = s_axi_arvalid;
  assign can_grant = (state == IDLE) & core_ready & ~reg_valid;
  assign grant_read = can_grant & want_read & (~want_write | ~last_read);
  assign grant_write = can_grant & want_write & (~want_read | last_read);

  assign read_complete = (state == READ_ADDRESS) & ar_take;
  assign write_complete = (state == WRITE_CHANNELS) & (aw_take | w_take) & aw_done_next & w_done_next;
  assign issue = (read_complete | write_complete) & core_ready;

  // Transfer state
  always_ff @(posedge clk_div2) begin
    if (!rst_axi_n) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_done <= 1'b0;
      w_done <= 1'b0;
      last_read <= 1'b1;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (grant_read) begin
            state <= READ_ADDRESS;
            arready_q <= 1'b1;
            last_read <= 1'b1;
          end else if (grant_write) begin
            state <= WRITE_CHANNELS;
            awready_q <= s_axi_awvalid;
            wready_q <= s_axi_wvalid;
            last_read <= 1'b0;
          end
        end

        READ_ADDRESS: begin
          if (ar_take) begin
            arready_q <= 1'b0;
            state <= REQUEST;
          end
        end

        WRITE_CHANNELS: begin
          aw_done <= aw_done_next;
          w_done <= w_done_next;
          awready_q <= ~aw_done_next & s_axi_awvalid;
          wready_q <= ~w_done_next & s_axi_wvalid;
          if (write_complete) begin
            aw_done <= 1'b0;
            w_done <= 1'b0;
            if (core_ready) begin
              state <= REQUEST;
            end else begin
              state <= RESPONSE;
              bvalid_q <= 1'b1;
              bresp_q <= RESP_SLVERR;
            end
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state <= RESPONSE;
            if (reg_write) begin
              bvalid_q <= 1'b1;
              bresp_q <= RESP_SLVERR;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q <= RESP_SLVERR;
              rdata_q <= '0;
            end
          end else if (reg_ack) begin
            state <= RESPONSE;
            if (reg_write) begin
              bvalid_q <= 1'b1;
              bresp_q <= reg_error ? RESP_SLVERR : RESP_OKAY;
            end else begin
              rvalid_q <= 1'b1;
              rresp_q <= reg_error ? RESP_SLVERR : RESP_OKAY;
              rdata_q <= reg_error ? '0 : reg_rdata;
            end
          end
        end

        RESPONSE: begin
          if (bvalid_q & s_axi_bready) begin
            state <= IDLE;
            bvalid_q <= 1'b0;
          end
          if (rvalid_q & s_axi_rready) begin
            state <= IDLE;
            rvalid_q <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Captured address, data and direction
  always_ff @(posedge clk_div2) begin
    if (ar_take) begin
      reg_addr <= s_axi_araddr[15:2];
      reg_write <= 1'b0;
    end else if (aw_take) begin
      reg_addr <= s_axi_awaddr[15:2];
      reg_write <= 1'b1;
    end
    if (w_take) begin
      reg_wdata <= s_axi_wdata;
    end
  end

  // Register-bus request, cleared only by the core reset so that an
  // AXI4-Lite reset never cuts a request short.
  always_ff @(posedge clk_div2) begin
    if (!rst_core_n) begin
      reg_valid <= 1'b0;
    end else if (reg_valid & reg_ack) begin
      reg_valid <= 1'b0;
    end else if (issue) begin
      reg_valid <= 1'b1;
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

endmodule
