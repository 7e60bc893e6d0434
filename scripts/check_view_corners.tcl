# Clock-to-output of one block's timing views, slow corner first

# Mean of every value in the delay tables of the clocked output arcs
proc clock_to_output {file} {
  set in [open $file]
  set sum 0.0
  set count 0
  set clocked 0
  set in_table 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set clocked 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set clocked [expr {$type in {rising_edge falling_edge}}]
    } elseif {$clocked && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
      set in_table 0
    } elseif {$in_table} {
      foreach value [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [regsub {index_\d+} $line {}]] {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
  }
  close $in
  if {!$count} {
    return {}
  }
  return [expr {$sum / $count}]
}

if {[llength $argv] < 2} {
  puts "FAIL view corners: give at least two views, slow first"
  exit 1
}

# A view written with a slower corner loaded beside its own keeps that
# corner's arcs, so each view must be faster than the one before it.
set failures 0
set previous {}
foreach file $argv {
  set mean [clock_to_output $file]
  if {$mean eq {}} {
    puts "FAIL view corners: [file tail $file] has no clock-to-output arc"
    exit 1
  }
  puts [format "view %-24s clock-to-output %8.2f (mean of its tables)" [file tail $file] $mean]
  if {$previous ne {} && $mean >= $previous} {
    puts "FAIL view corners: [file tail $file] is not faster than the view before it"
    incr failures
  }
  set previous $mean
}
if {$failures} {
  exit 1
}
puts "PASS view corners: each view is faster than the one before"
