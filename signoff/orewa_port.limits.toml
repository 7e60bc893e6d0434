# Orewa-XC port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 3.0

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
name = ["rx_clk"]
modes = ["func"]
period_ns = 1.2213
uncertainty_ns = [0.008, 0.0367]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Outline at RTL freeze: about 2:1, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5000.0
