# ECO on a level's routed design: the misses left on extracted wires are
# mended in place and the changed nets routed again. A design without
# misses passes through unchanged. The level sets eco_input, eco_stage and
# its own repair in eco_repair.
source flow/common/route.tcl
set results [env_list RESULTS_DIR]
set rules [env_list PLATFORM_DIR]/rcx_patterns.rules

# Misses on extracted wires: limit violators, worst setup and hold
proc eco_misses {} {
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  if {![regexp {worst slack (?:max )?(-?[0-9.]+)} $setup -> setup_slack]
      || ![regexp {worst slack (?:min )?(-?[0-9.]+)} $hold -> hold_slack]} {
    error "eco: no worst slack in the timer's report"
  }
  list [regexp -all {VIOLATED} $limits] $setup_slack $hold_slack
}

# Port buffers stay
# A routed repair may take out the buffer between an input port and its
# logic, which sign-off's electrical check bars.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# Nets under case analysis
# The constraints hold scan_en constant in both modes, so the timer reads
# no slew on its buffer tree and the routed repair never mends it, while
# sign-off checks slew on every net (closing run W2: four scan enable pins
# at 0.326 ns against 0.32 at the slow corner). With the case analysis of
# the level's eco_case_ports lifted, one repair of slew and load runs with
# the ECO's margins; its new cells are legalized (a cell that lands in a
# TSI channel joins the channel's group), their nets routed, and the case
# analysis is put back as each mode's constraints set it.
proc case_values {ports} {
  set values {}
  foreach {mode name} {func SDC_FUNC shift SDC_SHIFT} {
    set in [open [env_list $name]]
    set text [read $in]
    close $in
    foreach port $ports {
      if {![regexp "set_case_analysis (\\S+) \\\[get_ports $port\\\]" $text -> value]} {
        error "eco: no case analysis on $port in [env_list $name]"
      }
      lappend values $mode $port $value
    }
  }
  return $values
}

proc repair_case_nets {ports design_args rules} {
  set values [case_values $ports]
  set block [ord::get_db_block]
  foreach {mode port value} $values {
    set_mode $mode
    unset_case_analysis [get_ports $port]
  }
  extract_parasitics -for_timing -ext_model_file $rules
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  puts "eco: [regexp -all {VIOLATED} $limits] limit violations with the case analysis of $ports lifted"
  report_check_types -max_slew
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  global_route -start_incremental
  repair_design -case_ports {*}$design_args
  set added 0
  set grouped 0
  foreach inst [$block getInsts] {
    if {[dict exists $names [$inst getName]]} continue
    incr added
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL" || [$inst getGroup] ne "NULL"} continue
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr grouped
          break
        }
      }
    }
  }
  puts "eco: $added cells added on nets under case analysis, $grouped of them in a channel's group"
  detailed_placement
  global_route -end_incremental
  if {$added} {
    detailed_route -verbose 1
    extract_parasitics -for_timing -ext_model_file $rules
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    puts "eco: [regexp -all {VIOLATED} $limits] limit violations with the case analysis of $ports lifted, after the repair"
    report_check_types -max_slew
  }
  foreach {mode port value} $values {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
}

extract_parasitics -for_timing -ext_model_file $rules
lassign [eco_misses] limits setup hold
puts [format "eco: before: %d limit violations, worst setup %.1f ps, worst hold %.1f ps" $limits $setup $hold]

if {[info exists eco_case_ports] && [llength $eco_case_ports]} {
  repair_case_nets $eco_case_ports $eco_case_design_args $rules
}

uplevel #0 $eco_repair
reroute_marked_nets $eco_stage

extract_parasitics -for_timing -ext_model_file $rules
lassign [eco_misses] limits setup hold
puts [format "eco: after: %d limit violations, worst setup %.1f ps, worst hold %.1f ps" $limits $setup $hold]
check_wiring
save_stage $eco_stage
