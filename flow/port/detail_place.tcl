# orewa_port detailed placement, and the placed design as DEF
source flow/common/open.tcl
source flow/common/report.tcl
source flow/port/settings.tcl
open_stage 7_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_summary [file join [env_list RESULTS_DIR] 8_placed_timing.tsv]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join [env_list RESULTS_DIR] 8_placed_setup.rpt]
report_checks -path_delay min -group_path_count 3 > [file join [env_list RESULTS_DIR] 8_placed_hold.rpt]
report_design_area

save_stage 8_placed
write_def [file join [env_list RESULTS_DIR] 8_placed.def]
write_verilog [file join [env_list RESULTS_DIR] 8_placed.v]
