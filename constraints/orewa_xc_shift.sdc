# Orewa-XC top, scan shift mode (ps, fF)

source [file join [file dirname [info script]] orewa_xc_gates.sdc]

# One 200 MHz shift clock under the three functional names. test_mode opens
# every clock gate in this mode, so div2 and div4 follow it edge for edge.
create_clock -name clk_sys -period 5000 [get_ports clk_sys]
create_generated_clock -name div2 -source [get_ports clk_sys] -divide_by 1 $div2_gate_out
create_generated_clock -name div4 -source [get_ports clk_sys] -divide_by 1 $div4_gate_out

# Framer clocks
# Each partition passes its own clk_sys pin to its framer-side flops in this
# mode. Its timing model still checks those flops at its rx_clk pin, so each
# rx clock is defined here with the waveform of the shift clock, and paths
# between them are timed as the one clock that they stand for.
foreach port {0 1 2 3} {
  create_clock -name rx_clk_$port -period 5000 [get_ports rx_clk_$port]
}

# Mode
# Scan shift: the clock muxes pass clk_sys to every flop
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its SI input
set_case_analysis 1 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

source [file join [file dirname [info script]] orewa_xc_common.sdc]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Scan chains
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# Nothing drives them in this mode. They keep their functional budgets,
# counted from the clock that stands for the shift clock at their register.
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set outside [at_mean_arrival div2]
set_input_delay {*}$outside -max 970 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 970 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set pulses [get_ports {mframe_pulse div_align_pulse}]
set outside [at_mean_arrival clk_sys]
set_input_delay {*}$outside -max 355 $pulses
set_input_delay {*}$outside -min 0 $pulses

# The framer-side flops of each partition run on its clk_sys pin in this
# mode, so the ingress budgets count from clk_sys: the rx clock that the
# partition's timing model checks them at reaches no register here.
set outside [at_mean_arrival clk_sys]
foreach port {0 1 2 3} {
  set ingress [get_ports "rx_data_$port* rx_slot_$port* rx_frame_$port rx_fail_$port"]
  set_input_delay {*}$outside -max 540 $ingress
  set_input_delay {*}$outside -min 0 $ingress
}

set egress [get_ports {tx_data_* tx_pair_* tx_valid_*}]
set outside [at_mean_arrival div4]
set_output_delay {*}$outside -max 1600 $egress
set_output_delay {*}$outside -min 0 $egress
