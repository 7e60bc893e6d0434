# orewa_port checks on the stitched placement: constraints, macros, supplies
# CHECK_SDC names the mode's constraints; NETLIST_OUT, if set, receives the netlist.
source flow/common/open.tcl
source flow/port/settings.tcl
read_libraries
read_db [file join [env_list RESULTS_DIR] 6_stitch.odb]
read_sdc [env_list CHECK_SDC]
set_wire_values

set block [ord::get_db_block]
set failures {}

# Every endpoint constrained
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There are ([0-9]+) unconstrained endpoints} $text -> count]} {
  puts $text
  lappend failures "$count unconstrained endpoints"
}

# Macros placed, inside the core, on the site grid, apart
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
    lappend failures "macro $name is off the site grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [$box xMax] > [lindex $other_box 0] &&
        [$box yMin] < [lindex $other_box 3] && [$box yMax] > [lindex $other_box 1]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies: every cell's supply pins joined as saved, and the grid whole once the cells sit in rows
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[info exists ::env(NETLIST_OUT)]} {
  file mkdir [file dirname $::env(NETLIST_OUT)]
  write_verilog $::env(NETLIST_OUT)
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CI FAIL: $failure"
  }
  error "ci_checks: [llength $failures] failures in [file tail [env_list CHECK_SDC]]"
}
puts "ci_checks: [file tail [env_list CHECK_SDC]] clean"
