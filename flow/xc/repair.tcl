# orewa_xc repair after placement: port buffers, slew and load, setup
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl
open_stage 4_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# A buffer at each port that switches; the clocks get theirs from the tree,
# and the mode inputs are held constant in both modes.
buffer_ports -inputs -outputs

# scan_en and test_mode are held by case analysis in both modes, so their
# nets are buffered by name: scan_en reaches every scan flop
repair_design -case_ports
repair_timing -setup -skip_pin_swap

clock_summary [file join [env_list RESULTS_DIR] 5_repair_timing.tsv]
report_design_area

save_stage 5_repair
write_def [file join [env_list RESULTS_DIR] 5_repair.def]
