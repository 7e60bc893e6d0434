# orewa_port, scan shift (ps, fF)

# Clocks: one 200 MHz waveform on all three clock ports
create_clock -name clk_sys -period 5000 [get_ports clk_sys]
create_clock -name div2 -period 5000 [get_ports clk_div2]
create_clock -name div4 -period 5000 [get_ports clk_div4]

# Scan shift: the rx clock mux passes clk_sys and every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Setup uncertainty, 3% of the period
array set setup_uncertainty {clk_sys 150 div2 150 div4 150}
foreach clock [array names setup_uncertainty] {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
}

# Port budgets: half of the period at every port, the rx ports on clk_sys
set rx_clock clk_sys
array set budget {rx 2500 tx 2500 div2_north 2500 scan 2500}
source [file join [file dirname [info script]] orewa_port_common.sdc]
