# Global and detailed routes of a level, each with the level's own repair

# Global routes, the level's repair on them, then the changed nets again
# Every layer keeps a share of its tracks for the detailed router's pin
# access and the vias down to the M1 and M2 rails. The repair runs in the
# caller's scope.
proc route_global {stage repair} {
  global min_routing_layer max_routing_layer
  set results [env_list RESULTS_DIR]
  set number [lindex [split $stage _] 0]

  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
  global_route -congestion_report_file [file join $results ${number}_congestion.rpt] -verbose
  estimate_parasitics -global_routing
  clock_summary [file join $results ${stage}_before_repair.tsv]

  global_route -start_incremental
  uplevel 1 $repair
  detailed_placement
  global_route -end_incremental -guide_file [file join $results $stage.guide]
  check_placement -verbose

  # Worst over both modes and corners
  estimate_parasitics -global_routing
  clock_summary [file join $results ${stage}_timing.tsv]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > [file join $results ${stage}_setup.rpt]
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    > [file join $results ${stage}_hold.rpt]
  report_design_area
  save_stage $stage
}

# Detailed routes on the guides of the global stage, then the level's repair
proc route_detailed {global_stage stage repair} {
  set results [env_list RESULTS_DIR]

  read_guides [file join $results $global_stage.guide]
  detailed_route -output_drc [file join $results ${stage}_drc.rpt] -verbose 1

  uplevel 1 $repair
  check_wiring
  save_stage $stage
}
