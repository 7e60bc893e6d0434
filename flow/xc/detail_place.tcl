# orewa_xc detailed placement, and the placed design as DEF and netlist
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl
open_stage 5_repair

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_summary [file join [env_list RESULTS_DIR] 6_placed_timing.tsv]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join [env_list RESULTS_DIR] 6_placed_setup.rpt]
report_checks -path_delay min -group_path_count 3 > [file join [env_list RESULTS_DIR] 6_placed_hold.rpt]
report_design_area

save_stage 6_placed
write_def [file join [env_list RESULTS_DIR] 6_placed.def]
write_verilog [file join [env_list RESULTS_DIR] 6_placed.v]
