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
  reroute_marked_nets $stage
  check_wiring
  save_stage $stage
}

# Nets under the router's markers, routed again from scratch
# The detailed router can leave a marker that its own repair rounds do not
# close (one spacing marker on the top's wide clock trunk wire beside the
# dividers). The wires of each net that a marker names are destroyed and
# that net is routed again, globally and in detail.
proc reroute_marked_nets {stage} {
  set results [env_list RESULTS_DIR]
  set block [ord::get_db_block]
  for {set round 1} {$round <= 2} {incr round} {
    set report [file join $results ${stage}_markers_$round.rpt]
    drt::check_drc -output_file $report
    set in [open $report]
    set text [read $in]
    close $in
    set names [lsort -unique [regexp -all -inline -- {net:[^ \t\n,]+} $text]]
    set nets {}
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    puts "route: round $round, [llength $nets] nets under the router's markers: [lmap net $nets { $net getName }]"
    if {![llength $nets]} {
      return
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -verbose 1
  }
}
