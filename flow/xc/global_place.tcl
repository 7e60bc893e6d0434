# orewa_xc global placement
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl
open_stage 3_scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
clock_summary [file join [env_list RESULTS_DIR] 4_global_place_timing.tsv]

save_stage 4_global_place
write_def [file join [env_list RESULTS_DIR] 4_global_place.def]
