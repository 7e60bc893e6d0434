# Clocks of the small timing case (ps)
create_clock -name clk_sys -period 888.9 [get_ports clk_sys]
create_clock -name div2 -period 1777.8 [get_ports clk_div2]
create_clock -name div4 -period 3555.6 [get_ports clk_div4]
