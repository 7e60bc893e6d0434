# A hand-off SDC read alone on the final layout, against its source
source flow/common/handoff_session.tcl

set sdc [env_list HANDOFF_SDC]
set name [file tail $sdc]
set in [open $sdc]
set text [read $in]
close $in

# It must stand alone, without the sign-off helper
if {[regexp -line {^[^#]*(signoff|at_mean_arrival|mean_clock_arrival|clock_arrival)} $text -> word]} {
  puts "FAIL handoff sdc: $name still calls on the sign-off helper ($word)"
  exit 1
}
if {[regexp -line {^\s*source\s+(\S+)} $text -> file]} {
  puts "FAIL handoff sdc: $name sources $file and so does not stand alone"
  exit 1
}

open_final_corner
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL handoff sdc: $name does not read: $message"
  exit 1
}

# Figures of the source constraints at this corner, and the tolerance in ps:
# none at the corner that resolved the file, and at the other corner only
# what a reference register of its own would change.
set in [open [env_list HANDOFF_FIGURES]]
set expected [split [string trim [read $in]] "\n"]
close $in
set tolerance [env_list HANDOFF_TOLERANCE]
set found [slack_figures]

set differing {}
set largest 0.0
set largest_line none
foreach line $expected other $found {
  set words [split $line]
  set other_words [split $other]
  if {[lrange $words 0 1] ne [lrange $other_words 0 1] || [llength $words] != [llength $other_words]} {
    lappend differing "$line / $other"
    continue
  }
  foreach value [lrange $words 2 end] other_value [lrange $other_words 2 end] {
    if {$value eq "none" || $other_value eq "none"} {
      set gap [expr {$value eq $other_value ? 0.0 : "inf"}]
    } else {
      set gap [expr {abs($value - $other_value)}]
    }
    if {$gap > $largest} {
      set largest $gap
      set largest_line "$line / $other"
    }
    if {$gap > $tolerance} {
      lappend differing "$line / $other"
      break
    }
  }
}
if {[llength $differing]} {
  puts "FAIL handoff sdc: $name times [llength $differing] of [llength $expected] figures more than $tolerance ps apart from its source (source / read back)"
  foreach line [lrange $differing 0 9] {
    puts "  $line"
  }
  exit 1
}
puts "PASS handoff sdc: $name reads alone, and its [llength $expected] slack figures lie within [format %.3f $largest] ps of its source"
puts "largest difference (source / read back): $largest_line"
