# Orewa-XC top, settings common to both modes (ps, fF)

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their delays carry
# twice the derate of the characterized cells.
set sram_views [get_lib_cells {*/fakeram7_256x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_views
set_timing_derate -cell_delay -late 1.10 $sram_views

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Asynchronous resets
# Each reset is asserted at once and released through the synchronizers of
# its domains, so only the spread of the assertion matters. The framer
# resets go straight to the partitions, which synchronize them to their own
# rx clock.
set resets [get_ports {sys_rst_n s_axi_aresetn rx_rst_n_*}]
# Assertion reaches every synchronizer and partition pin within one clk_sys period
set_max_delay -ignore_clock_latency 888.9 -from $resets
# Release is resynchronized in every domain, so no hold check applies
set_false_path -hold -from $resets
