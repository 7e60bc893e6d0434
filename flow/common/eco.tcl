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

extract_parasitics -ext_model_file $rules
lassign [eco_misses] limits setup hold
puts [format "eco: before: %d limit violations, worst setup %.1f ps, worst hold %.1f ps" $limits $setup $hold]

uplevel #0 $eco_repair
reroute_marked_nets $eco_stage

extract_parasitics -ext_model_file $rules
lassign [eco_misses] limits setup hold
puts [format "eco: after: %d limit violations, worst setup %.1f ps, worst hold %.1f ps" $limits $setup $hold]
check_wiring
save_stage $eco_stage
