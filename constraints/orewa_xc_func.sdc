# Orewa-XC top, functional mode (ps, fF)

source [file join [file dirname [info script]] orewa_xc_gates.sdc]

# Core clock and its divided clocks
create_clock -name clk_sys -period 888.9 [get_ports clk_sys]
create_generated_clock -name div2 -source [get_ports clk_sys] -edges {1 2 5} $div2_gate_out
create_generated_clock -name div4 -source [get_ports clk_sys] -edges {1 2 9} $div4_gate_out

# Framer clocks, one for each partition
foreach port {0 1 2 3} {
  create_clock -name rx_clk_$port -period 1221.3 [get_ports rx_clk_$port]
}

# Mode
# Functional mode: the clock gates follow the divider's enables
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 27.0 [get_clocks clk_sys]
set_clock_uncertainty -setup 53.4 [get_clocks div2]
set_clock_uncertainty -setup 106.7 [get_clocks div4]
set_clock_uncertainty -setup 36.7 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8.0 [all_clocks]

source [file join [file dirname [info script]] orewa_xc_common.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set outside [at_mean_arrival div2]
set_input_delay {*}$outside -max 970 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 970 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Multiframe and divider-alignment pulses
set pulses [get_ports {mframe_pulse div_align_pulse}]
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max 355 $pulses
set_input_delay {*}$outside -min 0 $pulses

# Ingress, each on its own framer clock
foreach port {0 1 2 3} {
  set ingress [get_ports "rx_data_$port* rx_slot_$port* rx_frame_$port rx_fail_$port"]
  set outside [at_mean_arrival rx_clk_$port]
  set_input_delay {*}$outside -max 540 $ingress
  set_input_delay {*}$outside -min 0 $ingress
}

# Egress, on div4
set egress [get_ports {tx_data_* tx_pair_* tx_valid_*}]
set outside [at_mean_arrival div4]
set_output_delay {*}$outside -max 1600 $egress
set_output_delay {*}$outside -min 0 $egress

# Scan ports
# The chains stand still in this mode, but each scan pin still reaches a
# partition pin or a flop. A short budget leaves the wire from the west edge
# to the far partition its time.
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Crossings between the rx clocks and the core clocks
# At the top these are only the partitions' scan chains that begin or end on
# a framer-side flop and meet a scan pin. They carry nothing in this mode.
set rx_clocks [get_clocks rx_clk_*]
set core_clocks [get_clocks {clk_sys div2 div4}]
# One rx_clk period bounds each crossing, whatever the clock latencies
set_max_delay -ignore_clock_latency 1221.3 -from $rx_clocks -to $core_clocks
# One rx_clk period bounds each crossing into the framer side as well
set_max_delay -ignore_clock_latency 1221.3 -from $core_clocks -to $rx_clocks
# The clocks are asynchronous, so no hold check applies between them
set_false_path -hold -from $rx_clocks -to $core_clocks
# The clocks are asynchronous in this direction too
set_false_path -hold -from $core_clocks -to $rx_clocks
