# Synthesis of one level, driven by name=value words from tools.mk

foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected name=value, got '$word'"
  }
  set arg($key) $value
}
foreach key {top out files sdc libs threads} {
  if {![info exists arg($key)]} {
    error "synth.tcl: $key= is required"
  }
}
foreach {key value} {sdc_dir {} dont_use {} blackbox {} effort medium} {
  if {![info exists arg($key)]} {
    set arg($key) $value
  }
}

set_thread_count $arg(threads)

# Libraries
foreach lib $arg(libs) {
  read_liberty $lib
}
set_dont_use $arg(dont_use)

# Sources
set sources {}
set list [open $arg(files)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list

# Registers pair by name with the RTL, so that the RTL-level checks can follow
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

set rtl_options [list -top $arg(top) -include [file dirname [lindex $sources 0]]]
foreach module $arg(blackbox) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# Constraints
link_design $arg(top)
if {$arg(sdc_dir) ne ""} {
  read_sdc -read_dir $arg(sdc_dir) $arg(sdc)
} else {
  read_sdc $arg(sdc)
}

file mkdir $arg(out)
synthesize -effort $arg(effort) -provable -stages $arg(out)/synth_stages

# Netlist and reports
write_netlist $arg(out)/synth.v
report_results > $arg(out)/synth_results.rpt
report_cell_usage > $arg(out)/synth_cells.rpt
report_estimate > $arg(out)/synth_estimate.rpt
report_checks -path_count 20 > $arg(out)/synth_paths.rpt
write_register_record $arg(out)/synth_registers.tsv

# Cell count of the level
set counts [dict create logic_cells 0 buffers_ties 0 registers 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer] || [string match TIE* $master]} {
    dict incr counts buffers_ties
  } else {
    dict incr counts logic_cells
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      dict incr counts registers
    }
  }
}
set report [open $arg(out)/synth_counts.tsv w]
puts $report "level\tfigure\tcount"
dict for {figure count} $counts {
  puts $report "$arg(top)\t$figure\t$count"
}
close $report
