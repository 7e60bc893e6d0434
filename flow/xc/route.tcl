# orewa_xc routing: global routes with repair (ROUTE_STEP=global), then detailed routes (ROUTE_STEP=detailed)
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
source flow/common/route.tcl
source flow/xc/settings.tcl

set step [env_list ROUTE_STEP]
open_stage_corners [expr {$step eq "global" ? "7_cts" : "8_global_route"}]
set_dont_use [env_list DONT_USE]

# Signals on M2 to M7, M1 only for pin access; clocks on M5 to M7 as built.
# The keep-out carries obstructions on M1 to M5 from the floorplan, so only
# M6 and M7 wires may cross it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M7

if {$step eq "global"} {
  # Global routes and their repair
  # The congestion report judges the east-west buses over the TSI row, the
  # band and the partitions. Sign-off's extraction read up to 5 % more slew
  # at the slow corner than the routed repair did (0.336 ns against the
  # 0.32 ns limit on 37 pins), so slew and load keep 10 % in hand from here on.
  # Hold repair pads only the ends under its margin. By default it also pads
  # ends that already meet the margin, which on the div2 paths from the
  # partitions' pins came to about 30 ps each (4,806 cells in run G4, 1,711
  # without). Extraction reads those paths better than the global routes do,
  # and the detailed step repairs hold again on extracted wires.
  route_global 8_global_route {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 10 -hold_missed_only
  }
} else {
  # Hold on the extracted wires
  # Estimates on global routes read hold a few ps better than extraction
  # does, so ends left under the margin get padded and routed again here.
  # Only missed ends are padded, so the margin is what such an end keeps.
  # With 5 ps, flat timing across the hierarchy read two top input paths
  # 6.8 ps worse than sign-off at the top alone and missed them by 4.7 ps
  # (run G5), so the top keeps 15 ps here.
  # Late long nets may move to faster layers, which the scan pins' long
  # wires to the west edge need. Sign-off's extraction read 0.347 ns of slew
  # where the limit is 0.32 on ten buffer inputs that passed here, so slew
  # and load keep 25 % in hand in this last round.
  route_detailed 8_global_route 9_route {
    repair_routed_timing -hold_margin 15 -hold_args {-hold_missed_only} -design_args {-slew_margin 25 -cap_margin 25} \
      -extract_args [list -ext_model_file [env_list PLATFORM_DIR]/rcx_patterns.rules]
  }
}
