# orewa_port routing: global routes with repair (ROUTE_STEP=global), then detailed routes (ROUTE_STEP=detailed)
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/common/route.tcl
source flow/port/settings.tcl

set step [env_list ROUTE_STEP]
open_stage_corners [expr {$step eq "global" ? "9_cts" : "10_global_route"}]
set_dont_use [env_list DONT_USE]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

if {$step eq "global"} {
  # Repair on the global routes
  route_global 10_global_route {
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 10 -hold_missed_only
  }
} else {
  # Hold on the extracted wires
  # Estimates on global routes read hold a few ps better than extraction
  # does, so ends left under the margin get padded and routed again here.
  # Only missed ends are padded, so the margin is what such an end keeps:
  # 10 ps, since flat timing across the hierarchy reads hold inside the
  # partition 4 to 6 ps worse than the partition alone.
  route_detailed 10_global_route 11_route {
    repair_routed_timing -hold_margin 10 -hold_args {-hold_missed_only} -skip_layers \
      -extract_args [list -ext_model_file [env_list PLATFORM_DIR]/rcx_patterns.rules]
  }
}
