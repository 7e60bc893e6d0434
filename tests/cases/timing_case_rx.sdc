# Clocks, ports and the top's rx bound of the rx crossing case (ps)
create_clock -name clk_sys -period 888.9 [get_ports clk_sys]
create_clock -name div2 -period 1777.8 [get_ports clk_div2]
create_clock -name rx_clk_0 -period 1221.3 [get_ports rx_clk_0]

set_input_delay -clock rx_clk_0 -max 100 [get_ports d]
set_input_delay -clock rx_clk_0 -min 50 [get_ports d]
set_output_delay -clock clk_sys -max 100 [get_ports q]
set_output_delay -clock clk_sys -min 0 [get_ports q]

set_max_delay -ignore_clock_latency 1221.3 -from [get_clocks rx_clk_0] -to [get_clocks {clk_sys div2}]
set_false_path -hold -from [get_clocks rx_clk_0] -to [get_clocks {clk_sys div2}]
