# orewa_port, constraints common to both modes

# Hold uncertainty
set_clock_uncertainty -hold 8 [all_clocks]

# Clocks arriving through the hierarchy
# The top delivers clk_sys, clk_div2 and clk_div4 within 10 ps of each other,
# and hold inside a partition reads 4 to 6 ps worse in flat timing than here.
# Every transfer between two of the three clocks keeps 24 ps of hold margin,
# 8 + 10 + 6, so that the div2 to div4 gearbox holds once placed in the top.
foreach launch {clk_sys div2 div4} {
  foreach capture {clk_sys div2 div4} {
    if {$launch ne $capture} {
      set_clock_uncertainty -hold 24 -from [get_clocks $launch] -to [get_clocks $capture]
      set_clock_uncertainty -setup $setup_uncertainty($capture) -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}

# OCV, with the typical-only ring macro view held to 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl

# Ingress, south edge
set rx_ports [get_ports {rx_data[*] rx_slot[*] rx_frame rx_fail}]
set rx_side [at_mean_arrival $rx_clock]
set_input_delay {*}$rx_side -max $budget(rx) $rx_ports
set_input_delay {*}$rx_side -min 0 $rx_ports

# Egress, south edge
set tx_ports [get_ports {tx_data[*] tx_pair[*] tx_valid[*]}]
set tx_side [at_mean_arrival div4]
set_output_delay {*}$tx_side -max $budget(tx) $tx_ports
set_output_delay {*}$tx_side -min 0 $tx_ports

# North edge, on the clock of the register behind each port

set div2_inputs [get_ports {ctl_slot[*] ctl_commit egr_data[*] egr_valid[*] egr_fail egr_written egr_slot[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set div2_outputs [get_ports {ing_data[*] ing_valid[*] ing_fail ing_port_fail cfg_ack cfg_rdata[*]}]
set div2_side [at_mean_arrival div2]
set_input_delay {*}$div2_side -max $budget(div2_north) $div2_inputs
set_input_delay {*}$div2_side -min 0 $div2_inputs
set_output_delay {*}$div2_side -max $budget(div2_north) $div2_outputs
set_output_delay {*}$div2_side -min 0 $div2_outputs

# Scan ports
set scan_side [at_mean_arrival clk_sys]
set_input_delay {*}$scan_side -max $budget(scan) [get_ports {scan_in[*]}]
set_input_delay {*}$scan_side -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_side -max $budget(scan) [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# ctl_rst_n and rx_rst_n reach only the clear pins of reset synchronizers.
# The bound keeps the assertion within one clk_sys period of the pin, and
# release is resynchronized, so hold and removal against a clock mean nothing.
set reset_ports [get_ports {ctl_rst_n rx_rst_n}]
set_input_delay 0 -clock clk_sys $reset_ports
set_max_delay 888.9 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
