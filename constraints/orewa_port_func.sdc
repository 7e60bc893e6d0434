# orewa_port, functional mode (ps, fF)

# Clocks
create_clock -name clk_sys -period 888.9 [get_ports clk_sys]
# The top's clock gates pass one clk_sys high phase of each divided cycle
create_clock -name div2 -period 1777.8 -waveform {0 444.45} [get_ports clk_div2]
create_clock -name div4 -period 3555.6 -waveform {0 444.45} [get_ports clk_div4]
create_clock -name rx_clk -period 1221.3 [get_ports rx_clk]

# Functional mode: the rx clock mux passes rx_clk and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Setup uncertainty, 3% of each period rounded up
array set setup_uncertainty {clk_sys 27.0 div2 53.4 div4 106.7 rx_clk 36.7}
foreach clock [array names setup_uncertainty] {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
}

# Port budgets
# The north ports keep half of their clock's period inside the partition and
# leave the other half to the top. The rx and tx budgets are the chip's pins.
set rx_clock rx_clk
array set budget {rx 540 tx 1600 div2_north 888.9 scan 444.5}
source [file join [file dirname [info script]] orewa_port_common.sdc]

# Crossings from rx_clk
# The Gray write count, the restart level and the fail level cross through
# synchronizers, and the slot 0 count crosses as data held steady under a
# synchronized toggle. Each path is bounded by one clk_sys period, so that the
# bits of a Gray count change land within one sample of each other and the
# crossing latency stays inside the ring margin. Hold is meaningless there.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks {clk_sys div2}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks {clk_sys div2}]

# Scan entry into rx_clk
# The chain of rx_clk flops starts at a scan_in port, which is timed on
# clk_sys. In this mode that path carries a constant, and like every other
# entry into the asynchronous rx_clk it keeps a bound instead of a period.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks rx_clk]
