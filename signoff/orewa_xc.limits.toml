# Orewa-XC top: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 12.0
fakeram7_128x64 = 2.0

# Functional clocks
[[timing.clock]]
name = ["clk_sys"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["div2"]
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name = ["div4"]
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = ["rx_clk_*"]
modes = ["func"]
period_ns = 1.2213
uncertainty_ns = [0.008, 0.0367]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Ingress, on each rx_clk_<p>
[[timing.port]]
name = ["rx_data_*", "rx_slot_*", "rx_frame_*", "rx_fail_*"]
modes = ["func"]
input_ns = [0.0, 0.54]

# Egress, on div4
[[timing.port]]
name = ["tx_data_*", "tx_pair_*", "tx_valid_*"]
modes = ["func"]
output_ns = [0.0, 1.6]

# AXI4-Lite, on div2
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.97]
output_ns = [0.0, 0.97]

# Multiframe and divider-alignment pulses, on clk_sys
[[timing.port]]
name = ["mframe_pulse", "div_align_pulse"]
modes = ["func"]
input_ns = [0.0, 0.355]

# Scan ports in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: lowest egress payload rate of any port
[[goal]]
figure = "bench_egress_gbps"
min = 103.7

# Outline at RTL freeze: 490.0 x 190.1 um
[[goal]]
figure = "die_area_um2"
max = 93200.0
