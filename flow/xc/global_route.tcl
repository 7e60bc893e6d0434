# orewa_xc global route of the placed design, to judge congestion
# The clock nets have no tree yet and are left out.
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl
open_stage 6_placed

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose -skip_large_fanout_nets $route_skip_fanout \
  -guide_file [file join [env_list RESULTS_DIR] 7_global_route.guide] \
  -congestion_report_file [file join [env_list RESULTS_DIR] 7_global_route_congestion.rpt]

estimate_parasitics -global_routing
clock_summary [file join [env_list RESULTS_DIR] 7_global_route_timing.tsv]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > [file join [env_list RESULTS_DIR] 7_global_route_setup.rpt]

save_stage 7_global_route
