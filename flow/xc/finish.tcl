# orewa_xc finish: fill, final checks, the routed design and its parasitics
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl

set results [env_list RESULTS_DIR]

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
read_db [file join $results 9_route.odb]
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

# Fill
# Plain fillers of both thresholds, since decap cells put M1 beside routed
# wires and a gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Checks
set failures {}
set wiring_faults [check_wiring]
if {$wiring_faults} {
  lappend failures "$wiring_faults wiring faults"
}
drt::check_drc -output_file [file join $results 10_final_drc.rpt]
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
save_stage 10_final
write_def [file join $results final.def]
write_verilog -remove_cells {FILLER* TAPCELL*} [file join $results final.v]

# Parasitics: the kit has one set of extraction rules for every corner
extract_parasitics -ext_model_file [env_list PLATFORM_DIR]/rcx_patterns.rules
write_spef [file join $results final.spef]
read_spef [file join $results final.spef]

# Reports, worst over both modes and corners, then each scene
clock_summary [file join $results 10_final_timing.tsv]
foreach scene {slow fast shift_slow shift_fast} {
  puts "final: $scene"
  report_check_types -max_delay -min_delay -recovery -removal -corner $scene
}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -corner slow \
  > [file join $results 10_final_setup.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -corner fast \
  > [file join $results 10_final_hold.rpt]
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
