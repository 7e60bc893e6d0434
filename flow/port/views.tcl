# orewa_port views for the top: abstract LEF and the timing model of one corner
# One corner is loaded in each session, because a model written with several
# loaded takes the slow clock-to-output at every corner.
source flow/common/open.tcl

set corner [env_list VIEW_CORNER]
set views [env_list VIEWS_DIR]
set results [env_list RESULTS_DIR]

read_lef [env_list TECH_LEF]
foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [env_list VIEW_LIBS] {
  read_liberty $lib
}
read_db [file join $results 12_final.odb]
set ::clock_tree_built 1
read_sdc [env_list VIEW_SDC]
set_propagated_clock [all_clocks]
set_wire_values
read_spef [file join $results final.spef]

# Abstract
# Every routing layer in use is blocked whole, but for M6. The partition has
# only its supply straps there, which the abstract keeps as pins, and the
# top runs its east-west buses on M6 between them, so the M6 obstruction
# over the whole partition is taken out of the written view.
if {$corner eq "SS"} {
  set lef_file [file join $views orewa_port.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obstruction 0
  set dropping 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set dropping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set dropping [expr {$layer eq "M6"}]
    }
    if {!$dropping} {
      lappend kept $line
    }
  }
  set out [open $lef_file w]
  puts -nonewline $out [join $kept "\n"]
  close $out
}
write_timing_model -library_name orewa_port_$corner -cell_name orewa_port [file join $views orewa_port_$corner.lib]
