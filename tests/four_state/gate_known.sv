// Every clock-gating cell of the design, whatever its name: from the settle
// point of the four-state reset bench its output must be known in both
// phases of clk_sys. The bench's own lists name the divider, port, macro
// and ring gates; this binds to the kit's gate cells, so the partitions'
// register-bank gates and any gate added later are covered as well, in the
// RTL (through the clock gate wrapper's cell) and in a netlist alike.
module gate_known (
  input logic GCLK
);

  int unknown_samples = 0;
  int samples = 0;

  always @(reset_tb.clk_sys) begin
    #0.2;
    if (reset_tb.gate_count_on) begin
      samples++;
      if ($isunknown(GCLK)) begin
        if (unknown_samples == 0) begin
          $display("FAIL gate cell %m unknown at %0t after the settle point", $realtime);
        end
        unknown_samples++;
      end
    end
  end

  final begin
    $display("GATE CELL %m: %0d unknown in %0d samples after the settle point", unknown_samples, samples);
  end

endmodule

// The kit's gate cells, in each of the three threshold flavours
bind ICGx1_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_R gate_known u_gate_known (.GCLK(GCLK));
bind ICGx1_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_L gate_known u_gate_known (.GCLK(GCLK));
bind ICGx1_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx2_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx3_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx4_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx5_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_SL gate_known u_gate_known (.GCLK(GCLK));
