// Register decode on div2: local registers, switch window, partition configuration
//
// Each register-bus request is answered here (ID, SCRATCH, unmapped), passed
// to the switch for its windows, or sent to one partition as a one-cycle
// cfg_valid whose cfg_ack completes it. A write to a partition's shadow
// service mask waits while the switch holds mask_lock, and a write to any
// read-only register is answered OKAY and changes nothing. The answer goes back as a
// one-cycle reg_ack, and no new request is taken in that cycle.
module orewa_regs (
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        switch_valid,
  input  logic        switch_ack,
  input  logic [31:0] switch_rdata,
  input  logic        switch_error,
  input  logic        mask_lock,
  output logic [3:0]  cfg_valid,
  input  logic [3:0]  cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SWITCH_WAIT,
    PORT_WAIT,
    ACK
  } state_t;

  state_t state;
  logic [31:0] scratch;
  logic [1:0] port_q;
  logic hit_id;
  logic hit_scratch;
  logic hit_switch;
  logic hit_port;
  logic [1:0] port;
  logic mask_write;
  logic port_read_only_write;
  logic port_go;

  // Address decode (word address)
  assign hit_id = (reg_addr == 14'h0000);
  assign hit_scratch = (reg_addr == 14'h0001);
  assign hit_switch = ((reg_addr[13:6] == 8'h00) & (reg_addr[5:2] != 4'h0))
                    | (reg_addr[13:7] == 7'h02)
                    | (reg_addr[13:10] == 4'h1);
  assign hit_port = (reg_addr[13:6] == 8'h01);
  assign port = reg_addr[5:4];

  // Shadow service-mask writes are registers 0 to 2, the rest is read-only
  assign mask_write = reg_write & (reg_addr[3:0] < 4'd3);
  assign port_read_only_write = reg_write & ~mask_write;
  assign port_go = ~(mask_write & mask_lock);

  always_ff @(posedge clk_div2) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      switch_valid <= 1'b0;
      cfg_valid <= '0;
      scratch <= '0;
    end else begin
      reg_ack <= 1'b0;
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (reg_valid) begin
            if (hit_switch) begin
              state <= SWITCH_WAIT;
              switch_valid <= 1'b1;
            end else if (hit_port & ~port_read_only_write) begin
              if (port_go) begin
                state <= PORT_WAIT;
                cfg_valid[port] <= 1'b1;
              end
            end else begin
              state <= ACK;
              reg_ack <= 1'b1;
              reg_error <= ~(hit_id | hit_scratch | hit_port);
              if (hit_scratch & reg_write) begin
                scratch <= reg_wdata;
              end
            end
          end
        end

        SWITCH_WAIT: begin
          if (switch_ack) begin
            state <= ACK;
            switch_valid <= 1'b0;
            reg_ack <= 1'b1;
            reg_error <= switch_error;
          end
        end

        PORT_WAIT: begin
          if (cfg_ack[port_q]) begin
            state <= ACK;
            reg_ack <= 1'b1;
            reg_error <= 1'b0;
          end
        end

        ACK: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data and partition select
  always_ff @(posedge clk_div2) begin
    if (state == IDLE) begin
      port_q <= port;
      if (hit_id) begin
        reg_rdata <= orewa_pkg::ID_VALUE;
      end else if (hit_scratch) begin
        reg_rdata <= scratch;
      end else begin
        reg_rdata <= '0;
      end
    end else if (state == SWITCH_WAIT) begin
      reg_rdata <= switch_rdata;
    end else if (state == PORT_WAIT) begin
      reg_rdata <= cfg_rdata[port_q];
    end
  end

endmodule
