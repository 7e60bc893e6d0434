// Scan flush testbench for a stitched orewa_port or orewa_xc netlist
`timescale 1ns / 1ps

module flush_tb;

`ifdef FLUSH_PARTITION
  localparam int SCAN_BITS = 8;
`else
  localparam int SCAN_BITS = 56;
`endif
  localparam int EXTRA_BITS = 64;
  localparam real HALF_PERIOD = 2.5;

  logic clk = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire [SCAN_BITS-1:0] scan_out;

`ifdef FLUSH_PARTITION
  orewa_port dut (
    .clk_sys(clk),
    .clk_div2(clk),
    .clk_div4(clk),
    .rx_clk(1'b0),
    .ctl_rst_n(1'b1),
    .rx_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  orewa_xc dut (
    .clk_sys(clk),
    .sys_rst_n(1'b1),
    .s_axi_aresetn(1'b1),
    .rx_clk_0(1'b0),
    .rx_clk_1(1'b0),
    .rx_clk_2(1'b0),
    .rx_clk_3(1'b0),
    .rx_rst_n_0(1'b1),
    .rx_rst_n_1(1'b1),
    .rx_rst_n_2(1'b1),
    .rx_rst_n_3(1'b1),
    .mframe_pulse(1'b0),
    .div_align_pulse(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(HALF_PERIOD) clk = ~clk;

  // Chain list, one "chain length" pair a line
  int chain_count;
  int chain_index [SCAN_BITS];
  int chain_length [SCAN_BITS];
  int longest;

  initial begin
    string path;
    int file;
    int index;
    int length;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    chain_count = 0;
    longest = 0;
    while ($fscanf(file, "%d %d", index, length) == 2) begin
      if (index < 0 || index >= SCAN_BITS || length < 1) begin
        $fatal(1, "FAIL bad chain line: %0d %0d", index, length);
      end
      chain_index[chain_count] = index;
      chain_length[chain_count] = length;
      longest = (length > longest) ? length : longest;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "FAIL no chains in %s", path);
    end
  end

  // Pattern: a 16-bit LFSR for each scan input, seeded apart
  logic [15:0] lfsr [SCAN_BITS];
  logic history [SCAN_BITS][$];

  function automatic logic [15:0] lfsr_next(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Shift, then compare on each falling edge
  int errors = 0;
  int checked = 0;
  int unknown = 0;

  initial begin
    int cycles;
    #1;
    for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
      lfsr[bit_index] = 16'hACE1 ^ 16'(bit_index * 16'h3B5);
    end
    cycles = longest + EXTRA_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
        scan_in[bit_index] = lfsr[bit_index][0];
        history[bit_index].push_back(lfsr[bit_index][0]);
        lfsr[bit_index] = lfsr_next(lfsr[bit_index]);
      end
      @(posedge clk);
      @(negedge clk);
      for (int item = 0; item < chain_count; item++) begin
        int chain;
        int length;
        logic expected;
        chain = chain_index[item];
        length = chain_length[item];
        if (cycle < length - 1) continue;

        // A chain of n SDFH flops has n QN stages, so a bit leaves after n
        // rising edges, inverted when n is odd. Lockup latches add no edge.
        expected = history[chain][cycle - length + 1] ^ length[0];
        checked++;
        if ($isunknown(scan_out[chain])) begin
          unknown++;
        end
        if (scan_out[chain] !== expected) begin
          if (errors < 10) begin
            $display("chain %0d (length %0d), cycle %0d: scan_out %b, expected %b", chain, length, cycle, scan_out[chain], expected);
          end
          errors++;
        end
      end
    end

    $display("scan flush: %0d chains, longest %0d, %0d bits checked, %0d wrong (%0d unknown)", chain_count, longest, checked, errors, unknown);
    if (errors != 0 || checked == 0) begin
      $error("FAIL scan flush");
      $finish;
    end
    $display("PASS scan flush");
    $finish;
  end

endmodule
