# orewa_port routing: global routes with repair (ROUTE_STEP=global), then detailed routes (ROUTE_STEP=detailed)
source flow/common/open.tcl
source flow/common/report.tcl
source flow/port/settings.tcl

set step [env_list ROUTE_STEP]
set results [env_list RESULTS_DIR]
set guides [file join $results 10_global_route.guide]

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
read_db [file join $results [expr {$step eq "global" ? "9_cts" : "10_global_route"}].odb]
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

if {$step eq "global"} {
  # M3 port shapes at the layer's width
  # The M3 width table allows 0.018 um and then 0.09 um, so a wider pin on
  # M3 leaves a width and a minimum area marker at every such port once the
  # port shapes are taken away. Each one is redrawn 0.018 um wide about its
  # centre, which stays on its track.
  set block [ord::get_db_block]
  set m3 [[ord::get_db_tech] findLayer M3]
  set m3_width [$m3 getWidth]
  set narrowed 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} continue
      set box [lindex $boxes 0]
      if {[$box getTechLayer] ne $m3 || [$box getDX] == $m3_width} continue
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m3 [expr {$centre - $m3_width / 2}] $y0 [expr {$centre + $m3_width / 2}] $y1
      $pin setPlacementStatus $status
      incr narrowed
    }
  }
  puts "route: $narrowed M3 port shapes narrowed to [expr {$m3_width / 1000.0}] um"

  # Global routes
  # Every layer keeps a share of its tracks for the detailed router's
  # pin access and the vias down to the M1 and M2 rails.
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_report_file [file join $results 10_congestion.rpt] -verbose
  estimate_parasitics -global_routing
  clock_summary [file join $results 10_global_route_before_repair.tsv]

  # Repair on the global routes, the changed nets routed again
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -guide_file $guides
  check_placement -verbose

  estimate_parasitics -global_routing
  # Worst over both modes and corners
  clock_summary [file join $results 10_global_route_timing.tsv]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > [file join $results 10_global_route_setup.rpt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    > [file join $results 10_global_route_hold.rpt]
  report_design_area
  save_stage 10_global_route
} else {
  # Detailed routes
  read_guides $guides
  detailed_route -output_drc [file join $results 11_route_drc.rpt] -verbose 1

  # Hold on the extracted wires
  # Estimates on global routes read hold a few ps better than extraction
  # does, so ends left under the margin get padded and routed again here.
  repair_routed_timing -hold_margin 5 -skip_layers \
    -extract_args [list -ext_model_file [env_list PLATFORM_DIR]/rcx_patterns.rules]
  check_wiring
  save_stage 11_route
}
