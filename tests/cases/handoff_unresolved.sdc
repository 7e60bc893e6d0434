# orewa_port, func: a budget still counted by the sign-off helper
create_clock -name clk_sys -period 888.9 [get_ports clk_sys]
create_clock -name div2 -period 1777.8 [get_ports clk_div2]
create_clock -name div4 -period 3555.6 [get_ports clk_div4]
create_clock -name rx_clk -period 1221.3 [get_ports rx_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival div2] -max 888.9 [get_ports ctl_commit]
set_input_delay {*}[at_mean_arrival div2] -min 0 [get_ports ctl_commit]
