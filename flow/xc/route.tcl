# orewa_xc routing: global routes with repair (ROUTE_STEP=global), then detailed routes (ROUTE_STEP=detailed)
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl

set step [env_list ROUTE_STEP]
set results [env_list RESULTS_DIR]
set guides [file join $results 8_global_route.guide]

# Libraries at both corners
read_lef [env_list TECH_LEF]
foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
define_corners slow fast
foreach lib [env_list LIBS_SLOW] {
  read_liberty -corner slow $lib
}
foreach lib [env_list LIBS_FAST] {
  read_liberty -corner fast $lib
}
read_db [file join $results [expr {$step eq "global" ? "7_cts" : "8_global_route"}].odb]
set_wire_values

# Both modes at both corners, on the built trees
set ::clock_tree_built 1
read_sdc -mode func [env_list SDC_FUNC]
read_sdc -mode shift [env_list SDC_SHIFT]
define_scene shift_slow -mode shift -liberty [env_list LIBS_SLOW]
define_scene shift_fast -mode shift -liberty [env_list LIBS_FAST]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use [env_list DONT_USE]

# Signals on M2 to M7, M1 only for pin access; clocks on M5 to M7 as built.
# The keep-out carries obstructions on M1 to M5 from the floorplan, so only
# M6 and M7 wires may cross it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M5-M7

if {$step eq "global"} {
  # Global routes
  # Every layer keeps a share of its tracks for the detailed router's pin
  # access and the vias down to the rails. The congestion report judges the
  # east-west buses over the TSI row, the band and the partitions.
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_report_file [file join $results 8_congestion.rpt] -verbose
  estimate_parasitics -global_routing
  clock_summary [file join $results 8_global_route_before_repair.tsv]

  # Repair on the global routes, the changed nets routed again
  # Sign-off's extraction read up to 5 % more slew at the slow corner than the
  # routed repair did (0.336 ns against the 0.32 ns limit on 37 pins), so
  # slew and load keep 10 % in hand from here on.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -guide_file $guides
  check_placement -verbose

  estimate_parasitics -global_routing
  # Worst over both modes and corners
  clock_summary [file join $results 8_global_route_timing.tsv]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > [file join $results 8_global_route_setup.rpt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    > [file join $results 8_global_route_hold.rpt]
  report_design_area
  save_stage 8_global_route
} else {
  # Detailed routes
  read_guides $guides
  detailed_route -output_drc [file join $results 9_route_drc.rpt] -verbose 1

  # Hold on the extracted wires
  # Estimates on global routes read hold a few ps better than extraction
  # does, so ends left under the margin get padded and routed again here.
  # Late long nets may move to faster layers, which the scan pins' long
  # wires to the west edge need. Sign-off's extraction read 0.347 ns of slew
  # where the limit is 0.32 on ten buffer inputs that passed here, so slew
  # and load keep 25 % in hand in this last round.
  repair_routed_timing -hold_margin 5 -design_args {-slew_margin 25 -cap_margin 25} \
    -extract_args [list -ext_model_file [env_list PLATFORM_DIR]/rcx_patterns.rules]
  check_wiring
  save_stage 9_route
}
