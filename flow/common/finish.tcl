# Fill, final checks and the routed design of a level, saved as its final_stage
set results [env_list RESULTS_DIR]

# Fill
# Plain fillers of every threshold, since decap cells put M1 beside routed
# wires and a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Checks
set failures {}
set wiring_faults [check_wiring]
if {$wiring_faults} {
  lappend failures "$wiring_faults wiring faults"
}
drt::check_drc -output_file [file join $results ${final_stage}_drc.rpt]
set category [[ord::get_db_block] findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "final: $markers routing markers"
if {$markers} {
  lappend failures "$markers routing markers"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# Saved before extraction, which drops the router's patches
save_stage $final_stage
write_def [file join $results final.def]
write_verilog -remove_cells {FILLER* TAPCELL*} [file join $results final.v]

# Parasitics: the kit has one set of extraction rules for every corner
extract_parasitics -ext_model_file [env_list PLATFORM_DIR]/rcx_patterns.rules
write_spef [file join $results final.spef]
read_spef [file join $results final.spef]

# Reports, worst over both modes and corners, then each scene
clock_summary [file join $results ${final_stage}_timing.tsv]
foreach scene {slow fast shift_slow shift_fast} {
  puts "final: $scene"
  report_check_types -max_delay -min_delay -recovery -removal -corner $scene
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner slow \
  > [file join $results ${final_stage}_setup.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast \
  > [file join $results ${final_stage}_hold.rpt]
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {[llength $failures]} {
  error "finish: [join $failures {, }]"
}
