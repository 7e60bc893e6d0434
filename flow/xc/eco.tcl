# orewa_xc ECO on the routed design
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/xc/settings.tcl
open_stage_corners 9_route
set_dont_use [env_list DONT_USE]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M7

# Sign-off's extraction read up to 8 % more slew than the flow's, so slew
# and load keep 25 % in hand, and missed hold ends are padded to 15 ps, the
# margin of the detailed routing step.
set eco_stage 9_eco
set eco_case_ports {scan_en}
set eco_case_design_args {-slew_margin 25 -cap_margin 25}
set eco_repair {
  source flow/xc/pin_trim.tcl
  repair_routed_timing -hold_margin 15 -hold_args {-hold_missed_only} -design_args {-slew_margin 25 -cap_margin 25} \
    -extract_args [list -ext_model_file $rules]
}
source flow/common/eco.tcl
