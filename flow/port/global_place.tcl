# orewa_port global placement
source flow/common/open.tcl
source flow/port/settings.tcl
open_stage 4_scan

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global_place
