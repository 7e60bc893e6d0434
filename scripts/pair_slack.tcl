# Worst setup and hold slack between clk_sys, div2 and div4, by mode and corner (ps)

source [file join [file dirname [info script]] timing_common.tcl]

set clocks {clk_sys div2 div4}

# One session
# Started in tclsh, the script runs itself in a timer session for each mode
# and corner, and then reads their results into the table.
if {[info exists ::env(CHECK_MODE)]} {
  load_design $::env(CHECK_MODE) $::env(CHECK_CORNER)
  set result [open $::env(CHECK_RESULT) w]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      set line [list $launch $capture]
      foreach delay {max min} {
        set worst ""
        set startpoint ""
        set endpoint ""
        if {[llength [get_clocks -quiet $launch]] && [llength [get_clocks -quiet $capture]]} {
          foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
              set startpoint [get_full_name [get_property $path startpoint]]
              set endpoint [get_full_name [get_property $path endpoint]]
            }
          }
        }
        lappend line $worst $startpoint $endpoint
      }
      puts $result [join $line "\t"]
    }
  }
  close $result
  exit 0
}

# Table of all sessions
set failures 0
set rows {}
foreach {mode corner file} [run_sessions [info script] pairs] {
  set found [dict create]
  if {[file readable $file]} {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
      set fields [split $line "\t"]
      dict set found [lrange $fields 0 1] [lrange $fields 2 end]
    }
    close $handle
  }
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      set paths {"" "" "" "" "" ""}
      if {[dict exists $found [list $launch $capture]]} {
        set paths [dict get $found [list $launch $capture]]
      }
      lassign $paths setup setup_start setup_end hold hold_start hold_end
      set ok [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
      incr failures [expr {!$ok}]
      lappend rows [list $mode $corner $launch $capture [slack_text $setup] [slack_text $hold] \
        [expr {$ok ? "met" : "FAIL"}] $setup_start $setup_end $hold_start $hold_end]
    }
  }
}

# The table for the run records, then the same on the terminal
set table_file [setting CHECK_PAIRS_TABLE]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table [join {mode corner launch capture setup_ps hold_ps result setup_from setup_to hold_from hold_to} "\t"]
foreach row $rows {
  puts $table [join $row "\t"]
}
close $table

puts [format "%-6s %-6s %-8s %-8s %10s %10s  %s" mode corner launch capture setup_ps hold_ps result]
foreach row $rows {
  puts [format "%-6s %-6s %-8s %-8s %10s %10s  %s" {*}[lrange $row 0 6]]
}
puts ""
puts "Worst paths:"
foreach row $rows {
  lassign $row mode corner launch capture setup hold result setup_start setup_end hold_start hold_end
  puts "  $mode $corner $launch -> $capture"
  puts "    setup $setup: $setup_start -> $setup_end"
  puts "    hold  $hold: $hold_start -> $hold_end"
}
puts "Table in $table_file"

if {$failures} {
  puts "FAIL  $failures of [llength $rows] pair slacks negative or missing"
  exit 1
}
puts "PASS  all [llength $rows] pair slacks present and not negative"
