// Unit testbench of the top's clocking, AXI4-Lite slave and register decode
`timescale 1ns / 1ps

module orewa_control_unit_tb;

  localparam realtime HALF_PERIOD = 0.444ns;
  localparam realtime PERIOD = 2 * HALF_PERIOD;
  localparam realtime TOLERANCE = 0.002ns;
  localparam realtime SYS_RESET_LENGTH = 14.3ns;
  localparam realtime AXI_RESET_LENGTH = 7.2ns;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int SLOW_DELAY = 30;

  // Pins
  logic clk_sys = 1'b0;
  logic sys_rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic div_align_pulse = 1'b0;
  logic test_mode = 1'b0;

  logic awvalid = 1'b0;
  logic awready;
  logic [15:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic bvalid;
  logic bready = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [15:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;

  // Internal nets
  logic clk_div2;
  logic clk_div4;
  logic rst_sys_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_axi_n;
  logic [1:0] sys_count;
  logic div2_phase;
  logic reg_valid;
  logic reg_write;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic switch_valid;
  logic switch_ack = 1'b0;
  logic [31:0] switch_rdata = '0;
  logic switch_error = 1'b0;
  logic mask_lock = 1'b0;
  logic [3:0] cfg_valid;
  logic [3:0] cfg_ack = '0;
  logic [3:0][31:0] cfg_rdata = '0;

  bit aligned = 0;
  int errors = 0;
  int checks = 0;

  always #(HALF_PERIOD) clk_sys = ~clk_sys;

  // Units under test
  orewa_clocking u_clocking (
    .clk_sys(clk_sys),
    .sys_rst_n(sys_rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .div_align_pulse(div_align_pulse),
    .test_mode(test_mode),
    .clk_div2(clk_div2),
    .clk_div4(clk_div4),
    .rst_sys_n(rst_sys_n),
    .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n),
    .rst_axi_n(rst_axi_n),
    .sys_count(sys_count),
    .div2_phase(div2_phase)
  );

  orewa_axi_slave u_axi_slave (
    .clk_div2(clk_div2),
    .rst_axi_n(rst_axi_n),
    .rst_core_n(rst_div2_n),
    .rst_core_div4_n(rst_div4_n),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_wdata(wdata),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  orewa_regs u_regs (
    .clk_div2(clk_div2),
    .rst_n(rst_div2_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .switch_valid(switch_valid),
    .switch_ack(switch_ack),
    .switch_rdata(switch_rdata),
    .switch_error(switch_error),
    .mask_lock(mask_lock),
    .cfg_valid(cfg_valid),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%t %s", $realtime, what);
    end
  endtask

  // Switch register model: a memory, SLVERR at 0x00FC, slow at 0x0404
  logic [31:0] switch_mem [logic [13:0]];
  bit switch_busy = 0;
  int switch_wait = 0;
  int switch_served = 0;
  logic [13:0] switch_addr_seen;

  always @(posedge clk_div2) begin
    switch_ack <= 1'b0;
    if (!rst_div2_n || !aligned) begin
      switch_busy = 0;
    end else if (switch_valid && !switch_ack) begin
      if (!switch_busy) begin
        switch_busy = 1;
        switch_addr_seen = reg_addr;
        switch_wait = (reg_addr == 14'h0101) ? SLOW_DELAY : $urandom_range(0, 3);
      end else begin
        check(reg_addr == switch_addr_seen, "switch request changed while valid");
      end
      if (switch_wait == 0) begin
        switch_busy = 0;
        switch_served++;
        switch_ack <= 1'b1;
        switch_error <= (reg_addr == 14'h003F);
        if (reg_write) begin
          switch_mem[reg_addr] = reg_wdata;
        end
        switch_rdata <= switch_mem.exists(reg_addr) ? switch_mem[reg_addr] : 32'h5A00_0000 | reg_addr;
      end else begin
        switch_wait--;
      end
    end else if (switch_busy && !switch_valid) begin
      check(0, "switch request dropped before its acknowledge");
      switch_busy = 0;
    end
  end

  // Partition configuration models: acknowledge 1 to 4 cycles after cfg_valid
  logic [31:0] port_mem [4][16];
  int port_wait [4];
  bit port_busy [4];
  logic [3:0] port_addr [4];
  logic mask_lock_seen = 1'b0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      port_busy[p] = 0;
      for (int i = 0; i < 16; i++) begin
        port_mem[p][i] = 32'h0;
      end
    end
  end

  always @(posedge clk_div2) begin
    for (int p = 0; p < 4; p++) begin
      cfg_ack[p] <= 1'b0;
      if (!rst_div2_n || !aligned) begin
        port_busy[p] = 0;
      end else begin
        if (port_busy[p]) begin
          if (port_wait[p] == 0) begin
            port_busy[p] = 0;
            cfg_ack[p] <= 1'b1;
            cfg_rdata[p] <= port_mem[p][port_addr[p]];
          end else begin
            port_wait[p]--;
          end
        end
        if (cfg_valid[p]) begin
          check(!port_busy[p], "cfg_valid while a partition request is open");
          check($onehot(cfg_valid), "cfg_valid to more than one partition");
          if (reg_write && reg_addr[3:0] < 4'd3) begin
            check(!mask_lock_seen, "shadow mask write sent while mask_lock was high");
          end
          check(!reg_write || reg_addr[3:0] < 4'd3, "write to a read-only partition register sent");
          if (reg_write) begin
            port_mem[p][reg_addr[3:0]] = reg_wdata;
          end
          port_addr[p] = reg_addr[3:0];
          port_wait[p] = $urandom_range(0, 3);
          if (port_wait[p] == 0) begin
            cfg_ack[p] <= 1'b1;
            cfg_rdata[p] <= port_mem[p][reg_addr[3:0]];
          end else begin
            port_busy[p] = 1;
            port_wait[p]--;
          end
        end
      end
    end
    mask_lock_seen = mask_lock;
  end

  // Divided clocks: shortest high and low times, hold lengths
  realtime div2_rise = 0;
  realtime div2_fall = 0;
  realtime div4_rise = 0;
  realtime div4_fall = 0;
  realtime div2_low_last = 0;
  realtime div4_low_last = 0;
  realtime div2_low_min = 1000ns;
  realtime div2_high_min = 1000ns;
  realtime div4_low_min = 1000ns;
  realtime div4_high_min = 1000ns;

  always @(posedge clk_div2) begin
    if (aligned && test_mode == 1'b0 && div2_fall > 0) begin
      div2_low_last = $realtime - div2_fall;
      if (div2_low_last < div2_low_min) div2_low_min = div2_low_last;
      check(div2_low_last > PERIOD - TOLERANCE, "div2 low time below one clk_sys period");
    end
    div2_rise = $realtime;
  end

  always @(negedge clk_div2) begin
    if (aligned && test_mode == 1'b0 && div2_rise > 0) begin
      if ($realtime - div2_rise < div2_high_min) div2_high_min = $realtime - div2_rise;
      check($realtime - div2_rise > PERIOD - TOLERANCE, "div2 high time below one clk_sys period");
    end
    div2_fall = $realtime;
  end

  always @(posedge clk_div4) begin
    if (aligned && test_mode == 1'b0 && div4_fall > 0) begin
      div4_low_last = $realtime - div4_fall;
      if (div4_low_last < div4_low_min) div4_low_min = div4_low_last;
      check(div4_low_last > 2 * PERIOD - TOLERANCE, "div4 low time below two clk_sys periods");
    end
    div4_rise = $realtime;
  end

  always @(negedge clk_div4) begin
    if (aligned && test_mode == 1'b0 && div4_rise > 0) begin
      if ($realtime - div4_rise < div4_high_min) div4_high_min = $realtime - div4_rise;
      check($realtime - div4_rise > 2 * PERIOD - TOLERANCE, "div4 high time below two clk_sys periods");
    end
    div4_fall = $realtime;
  end

  // Phase outputs against the clocks, checked mid-cycle
  int cycles_since_div4 = 0;
  realtime div4_rise_seen = 0;
  int expected_count;

  always @(negedge clk_sys) begin
    if (aligned && test_mode == 1'b0) begin
      if (div4_rise != div4_rise_seen) begin
        cycles_since_div4 = 0;
        div4_rise_seen = div4_rise;
      end else begin
        cycles_since_div4++;
      end
      expected_count = (cycles_since_div4 > 3) ? 3 : cycles_since_div4;
      check(sys_count == expected_count, $sformatf("sys_count %0d, expected %0d", sys_count, expected_count));
      check(div2_phase == (cycles_since_div4 >= 2), "div2_phase off the div4 phase");
      check(clk_div2 == (cycles_since_div4 == 0 || cycles_since_div4 == 2), "div2 level");
      check(clk_div4 == (cycles_since_div4 < 2), "div4 level");
    end
  end

  // AXI4-Lite rules: a valid response holds until taken, nothing accepted in reset
  logic bvalid_last = 1'b0;
  logic bready_last = 1'b0;
  logic [1:0] bresp_last;
  logic rvalid_last = 1'b0;
  logic rready_last = 1'b0;
  logic [1:0] rresp_last;
  logic [31:0] rdata_last;
  logic reg_valid_last = 1'b0;
  logic reg_ack_last = 1'b0;
  logic aw_taken = 1'b0;
  logic w_taken = 1'b0;
  int accepted = 0;
  int responses = 0;
  int core_out_of_reset = 0;
  bit core_settled;

  // A partition's own synchronizers may release one cycle of their clock
  // after the top's, so the core counts as out of reset two div2 cycles
  // after every top reset is high.
  always @(posedge clk_div2) begin
    if (!aligned) begin
      core_out_of_reset = 0;
    end
    core_settled = core_out_of_reset >= 2;
    if (rst_sys_n && rst_div2_n && rst_div4_n && sys_rst_n) begin
      core_out_of_reset++;
    end else begin
      core_out_of_reset = 0;
    end
    if (aligned && rst_axi_n) begin
      if (bvalid_last && !bready_last) begin
        check(bvalid && bresp == bresp_last, "write response changed before it was taken");
      end
      if (rvalid_last && !rready_last) begin
        check(rvalid && rresp == rresp_last && rdata == rdata_last, "read response changed before it was taken");
      end
      if (arvalid && arready) begin
        check(core_settled, "read accepted while the core is in reset");
        accepted++;
      end
      if (awvalid && awready && !w_taken) begin
        check(core_settled, "write accepted while the core is in reset");
      end
      if (wvalid && wready && !aw_taken && !(awvalid && awready)) begin
        check(core_settled, "write accepted while the core is in reset");
      end
      if ((awvalid && awready) || aw_taken) aw_taken = 1'b1;
      if ((wvalid && wready) || w_taken) w_taken = 1'b1;
      if (aw_taken && w_taken) begin
        accepted++;
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end
      if (bvalid && bready) responses++;
      if (rvalid && rready) responses++;
    end else begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
    end
    if (aligned && rst_div2_n && reg_valid_last && !reg_ack_last) begin
      check(reg_valid, "register request dropped before its acknowledge");
    end
    bvalid_last = bvalid;
    bready_last = bready;
    bresp_last = bresp;
    rvalid_last = rvalid;
    rready_last = rready;
    rresp_last = rresp;
    rdata_last = rdata;
    reg_valid_last = reg_valid;
    reg_ack_last = reg_ack;
  end

  // Master tasks; order 0 sends address and data together, 1 address
  // first, 2 data first
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input int order,
                           output logic [1:0] resp);
    fork
      begin
        if (order == 2) repeat (3) @(posedge clk_div2);
        awaddr <= addr;
        awvalid <= 1'b1;
        do @(posedge clk_div2); while (!(awvalid && awready));
        awvalid <= 1'b0;
      end
      begin
        if (order == 1) repeat (3) @(posedge clk_div2);
        wdata <= data;
        wvalid <= 1'b1;
        do @(posedge clk_div2); while (!(wvalid && wready));
        wvalid <= 1'b0;
      end
    join
    bready <= 1'b1;
    do @(posedge clk_div2); while (!(bvalid && bready));
    resp = bresp;
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    araddr <= addr;
    arvalid <= 1'b1;
    do @(posedge clk_div2); while (!(arvalid && arready));
    arvalid <= 1'b0;
    rready <= 1'b1;
    do @(posedge clk_div2); while (!(rvalid && rready));
    data = rdata;
    resp = rresp;
    rready <= 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] want);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    check(resp == want && data == value,
          $sformatf("read 0x%04h gave 0x%08h/%0d, expected 0x%08h/%0d", addr, data, resp, value, want));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input int order,
                              input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, value, order, resp);
    check(resp == want, $sformatf("write 0x%04h gave %0d, expected %0d", addr, resp, want));
  endtask

  // Divider re-alignment with the pulse sampled where the count is phase
  task automatic align_at_phase(input int phase);
    realtime edge_time;
    @(negedge clk_sys);
    while (sys_count != 2'((phase + 3) % 4)) @(negedge clk_sys);
    div_align_pulse = 1'b1;
    @(posedge clk_sys);
    edge_time = $realtime;
    @(negedge clk_sys);
    div_align_pulse = 1'b0;
    @(posedge clk_div4);
    #0.01ns;
    check(div4_rise - edge_time > 4 * PERIOD - TOLERANCE && div4_rise - edge_time < 4 * PERIOD + TOLERANCE,
          $sformatf("phase %0d: aligned div4 edge %0.3f ns after the sampling edge", phase, div4_rise - edge_time));
    check(div4_low_last > (2 + phase) * PERIOD - TOLERANCE && div4_low_last < (2 + phase) * PERIOD + TOLERANCE,
          $sformatf("phase %0d: div4 low for %0.3f ns", phase, div4_low_last));
    check(div2_low_last > (1 + phase) * PERIOD - TOLERANCE && div2_low_last < (1 + phase) * PERIOD + TOLERANCE,
          $sformatf("phase %0d: div2 low for %0.3f ns", phase, div2_low_last));
    $display("%t phase %0d: div4 low %0.3f ns, div2 low %0.3f ns before the aligned edge",
             $realtime, phase, div4_low_last, div2_low_last);
  endtask

  task automatic wait_div2(input int cycles);
    repeat (cycles) @(posedge clk_div2);
  endtask

  // Register traffic kept going while the dividers re-align
  task automatic traffic(input int rounds);
    for (int i = 0; i < rounds; i++) begin
      expect_write(16'h0004, 32'hC0DE_0000 + i, i % 3, OKAY);
      expect_read(16'h0004, 32'hC0DE_0000 + i, OKAY);
      expect_read(16'h0000, 32'h4F58_0001, OKAY);
    end
  endtask

  logic [31:0] data;
  logic [1:0] resp;
  logic [31:0] scratch_before;
  logic [31:0] read_value;
  logic [1:0] read_resp;
  logic [1:0] write_resp;
  realtime start_time;

  initial begin
    // Divider alignment, then the resets
    repeat (10) @(negedge clk_sys);
    div_align_pulse = 1'b1;
    @(negedge clk_sys);
    div_align_pulse = 1'b0;
    @(posedge clk_div4);
    #0.01ns;
    aligned = 1;
    repeat (20) @(negedge clk_sys);
    #0.3ns;
    s_axi_aresetn = 1'b1;
    #1.1ns;
    sys_rst_n = 1'b1;

    // First access at once after the release
    expect_read(16'h0000, 32'h4F58_0001, OKAY);
    expect_read(16'h0004, 32'h0, OKAY);

    // Re-alignment at each phase, with traffic
    for (int phase = 0; phase < 4; phase++) begin
      fork
        align_at_phase(phase);
        traffic(2);
      join
    end

    // A second pulse before the first aligned edge moves the edge on
    @(negedge clk_sys);
    div_align_pulse = 1'b1;
    @(posedge clk_sys);
    start_time = $realtime;
    @(negedge clk_sys);
    div_align_pulse = 1'b0;
    @(negedge clk_sys);
    div_align_pulse = 1'b1;
    @(posedge clk_sys);
    start_time = $realtime;
    @(negedge clk_sys);
    div_align_pulse = 1'b0;
    @(posedge clk_div4);
    #0.01ns;
    check(div4_rise - start_time > 4 * PERIOD - TOLERANCE && div4_rise - start_time < 4 * PERIOD + TOLERANCE,
          "second pulse: aligned edge not four edges after it");

    // A long pulse aligns on its first cycle
    @(negedge clk_sys);
    div_align_pulse = 1'b1;
    @(posedge clk_sys);
    start_time = $realtime;
    repeat (6) @(negedge clk_sys);
    div_align_pulse = 1'b0;
    check(div4_rise - start_time > 4 * PERIOD - TOLERANCE && div4_rise - start_time < 4 * PERIOD + TOLERANCE,
          "long pulse: aligned edge not four edges after its start");

    // Channel orders, local registers, unmapped addresses
    for (int order = 0; order < 3; order++) begin
      expect_write(16'h0004, 32'h1234_0000 + order, order, OKAY);
      expect_read(16'h0004, 32'h1234_0000 + order, OKAY);
    end
    expect_write(16'h0000, 32'hFFFF_FFFF, 1, OKAY);
    expect_read(16'h0000, 32'h4F58_0001, OKAY);
    expect_read(16'h0008, 32'h0, SLVERR);
    expect_read(16'h000C, 32'h0, SLVERR);
    expect_read(16'h0200, 32'h0, SLVERR);
    expect_read(16'h0600, 32'h0, SLVERR);
    expect_read(16'h0800, 32'h0, SLVERR);
    expect_read(16'h0FFC, 32'h0, SLVERR);
    expect_read(16'h2000, 32'h0, SLVERR);
    expect_read(16'hFFFC, 32'h0, SLVERR);
    expect_write(16'h0008, 32'hDEAD_BEEF, 2, SLVERR);
    expect_write(16'h3000, 32'hDEAD_BEEF, 0, SLVERR);
    expect_read(16'h0004, 32'h1234_0002, OKAY);

    // Switch windows
    expect_write(16'h0010, 32'h0000_0001, 0, OKAY);
    expect_write(16'h0400, 32'h0000_0005, 1, OKAY);
    expect_write(16'h1000, 32'hA5A5_0001, 2, OKAY);
    expect_write(16'h1FFC, 32'hA5A5_0002, 0, OKAY);
    expect_read(16'h0400, 32'h0000_0005, OKAY);
    expect_read(16'h1000, 32'hA5A5_0001, OKAY);
    expect_read(16'h1FFC, 32'hA5A5_0002, OKAY);
    expect_read(16'h05FC, 32'h5A00_017F, OKAY);
    expect_read(16'h00FC, 32'h0, SLVERR);
    expect_write(16'h00FC, 32'h1, 1, SLVERR);

    // Partition registers
    for (int p = 0; p < 4; p++) begin
      expect_write(16'h0100 + 16'(p * 64), 32'h7700_0000 + p, p % 3, OKAY);
      expect_write(16'h0108 + 16'(p * 64), 32'h0000_FFFF - p, 0, OKAY);
      expect_read(16'h0100 + 16'(p * 64), 32'h7700_0000 + p, OKAY);
      expect_read(16'h0108 + 16'(p * 64), 32'h0000_FFFF - p, OKAY);
      expect_read(16'h013C + 16'(p * 64), 32'h0, OKAY);
    end

    // Writes to read-only partition registers are answered OKAY without a request
    expect_write(16'h0158, 32'h0000_0066, 0, OKAY);
    expect_write(16'h01FC, 32'h0000_0066, 2, OKAY);
    expect_read(16'h0158, 32'h0, OKAY);

    // Shadow mask writes wait for mask_lock; reads and refused writes do not
    @(posedge clk_div2);
    mask_lock <= 1'b1;
    expect_read(16'h0140, 32'h7700_0001, OKAY);
    expect_write(16'h014C, 32'h0000_0066, 0, OKAY);
    start_time = $realtime;
    fork
      expect_write(16'h0144, 32'h0BAD_CAFE, 1, OKAY);
      begin
        wait_div2(25);
        check(bvalid == 1'b0 && switch_valid == 1'b0 && reg_valid == 1'b1, "mask write not held by mask_lock");
        mask_lock <= 1'b0;
      end
    join
    check($realtime - start_time > 25 * 2 * PERIOD, "mask write finished while mask_lock was high");
    expect_read(16'h0144, 32'h0BAD_CAFE, OKAY);

    // A read and a write of one register at once go in turn
    for (int round = 0; round < 4; round++) begin
      bit read_first;
      read_first = !u_axi_slave.last_read;
      scratch_before = 32'h5100_0000 + round;
      expect_write(16'h0004, scratch_before, 0, OKAY);
      read_first = !u_axi_slave.last_read;
      fork
        axi_write(16'h0004, scratch_before + 32'h100, 0, write_resp);
        axi_read(16'h0004, read_value, read_resp);
      join
      check(write_resp == OKAY && read_resp == OKAY, "read and write at once: response");
      check(read_value == (read_first ? scratch_before : scratch_before + 32'h100),
            $sformatf("read and write at once: read 0x%08h, read first %0d", read_value, read_first));
    end

    // Core reset alone in the middle of a read: SLVERR, then clean restart
    expect_write(16'h0004, 32'h0000_ABCD, 0, OKAY);
    fork
      expect_read(16'h0404, 32'h0, SLVERR);
      begin
        @(posedge clk_div2);
        while (!switch_valid) @(posedge clk_div2);
        wait_div2(5);
        #0.37ns;
        sys_rst_n = 1'b0;
        #(SYS_RESET_LENGTH);
        sys_rst_n = 1'b1;
      end
    join
    expect_read(16'h0004, 32'h0, OKAY);
    expect_read(16'h0000, 32'h4F58_0001, OKAY);

    // A read issued during the core reset waits, then completes
    #0.21ns;
    sys_rst_n = 1'b0;
    fork
      expect_read(16'h0000, 32'h4F58_0001, OKAY);
      begin
        #(SYS_RESET_LENGTH);
        check(rvalid == 1'b0 && reg_valid == 1'b0, "read taken during the core reset");
        sys_rst_n = 1'b1;
      end
    join

    // A response already valid is held through a core reset
    araddr <= 16'h0000;
    arvalid <= 1'b1;
    do @(posedge clk_div2); while (!(arvalid && arready));
    arvalid <= 1'b0;
    do @(posedge clk_div2); while (!rvalid);
    #0.1ns;
    sys_rst_n = 1'b0;
    #(SYS_RESET_LENGTH);
    sys_rst_n = 1'b1;
    wait_div2(3);
    check(rvalid && rdata == 32'h4F58_0001 && rresp == OKAY, "read response lost in the core reset");
    rready <= 1'b1;
    @(posedge clk_div2);
    rready <= 1'b0;

    // Write address taken, core reset, then data: SLVERR
    awaddr <= 16'h0004;
    awvalid <= 1'b1;
    do @(posedge clk_div2); while (!(awvalid && awready));
    awvalid <= 1'b0;
    #0.2ns;
    sys_rst_n = 1'b0;
    wait_div2(2);
    wdata <= 32'h1111_2222;
    wvalid <= 1'b1;
    do @(posedge clk_div2); while (!(wvalid && wready));
    wvalid <= 1'b0;
    bready <= 1'b1;
    do @(posedge clk_div2); while (!(bvalid && bready));
    check(bresp == SLVERR, "write split by a core reset not answered with SLVERR");
    bready <= 1'b0;
    #(SYS_RESET_LENGTH);
    sys_rst_n = 1'b1;
    expect_read(16'h0004, 32'h0, OKAY);

    // AXI4-Lite reset alone in the middle of a slow write
    expect_write(16'h0004, 32'h0000_7777, 2, OKAY);
    switch_served = 0;
    awaddr <= 16'h0404;
    awvalid <= 1'b1;
    wdata <= 32'h0000_0003;
    wvalid <= 1'b1;
    do @(posedge clk_div2); while (!(awvalid && awready));
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    wait_div2(4);
    #0.3ns;
    s_axi_aresetn = 1'b0;
    fork
      begin
        #(AXI_RESET_LENGTH);
        s_axi_aresetn = 1'b1;
      end
      begin
        wait_div2(2);
        check(bvalid == 1'b0 && awready == 1'b0 && wready == 1'b0 && arready == 1'b0,
              "handshakes not cleared by the AXI4-Lite reset");
      end
    join
    expect_read(16'h0404, 32'h0000_0003, OKAY);
    check(switch_served == 2, "AXI4-Lite reset cut the register request short");
    expect_read(16'h0004, 32'h0000_7777, OKAY);

    // AXI4-Lite reset drops a response waiting to be taken
    awaddr <= 16'h0004;
    awvalid <= 1'b1;
    wdata <= 32'h0000_8888;
    wvalid <= 1'b1;
    do @(posedge clk_div2); while (!(awvalid && awready));
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    do @(posedge clk_div2); while (!bvalid);
    #0.4ns;
    s_axi_aresetn = 1'b0;
    #(AXI_RESET_LENGTH);
    check(bvalid == 1'b0, "write response not dropped by the AXI4-Lite reset");
    s_axi_aresetn = 1'b1;
    expect_read(16'h0004, 32'h0000_8888, OKAY);

    // Both resets together, then traffic
    #0.5ns;
    sys_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    #(SYS_RESET_LENGTH);
    sys_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    traffic(2);

    // Shift mode passes clk_sys on both divided clocks
    @(negedge clk_sys);
    test_mode = 1'b1;
    #0.1ns;
    repeat (8) begin
      @(negedge clk_sys);
      #0.05ns;
      check(clk_div2 == 1'b0 && clk_div4 == 1'b0, "shift mode: divided clocks not low with clk_sys");
      @(posedge clk_sys);
      #0.05ns;
      check(clk_div2 == 1'b1 && clk_div4 == 1'b1 && rst_div2_n == 1'b1, "shift mode: divided clocks not with clk_sys");
    end

    $display("shortest div2 high %0.3f ns, low %0.3f ns; div4 high %0.3f ns, low %0.3f ns (clk_sys %0.3f ns)",
             div2_high_min, div2_low_min, div4_high_min, div4_low_min, PERIOD);
    $display("accepted %0d, responses %0d, checks %0d, errors %0d", accepted, responses, checks, errors);
    check(accepted == responses + 2, "accepted transfers without a response beyond the two cut by the AXI4-Lite reset");
    if (errors == 0 && checks > 1000) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
