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
        set endpoint ""
        if {[llength [get_clocks -quiet $launch]] && [llength [get_clocks -quiet $capture]]} {
          foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
              set endpoint [get_full_name [get_property $path endpoint]]
            }
          }
        }
        lappend line $worst $endpoint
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
      lassign [split $line "\t"] launch capture setup setup_end hold hold_end
      dict set found "$launch $capture" [list $setup $setup_end $hold $hold_end]
    }
    close $handle
  }
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      set setup ""
      set hold ""
      set setup_end ""
      set hold_end ""
      if {[dict exists $found "$launch $capture"]} {
        lassign [dict get $found "$launch $capture"] setup setup_end hold hold_end
      }
      set ok [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
      incr failures [expr {!$ok}]
      lappend rows [list $mode $corner "$launch -> $capture" [slack_text $setup] [slack_text $hold] \
        [expr {$ok ? "" : "FAIL"}] $setup_end $hold_end]
    }
  }
}

set table [open [file join [setting CHECK_OUT] pair_slack.txt] w]
foreach handle [list stdout $table] {
  puts $handle [format "%-6s %-5s %-17s %10s %10s  %s" mode corner pair setup_ps hold_ps ""]
  foreach row $rows {
    puts $handle [format "%-6s %-5s %-17s %10s %10s  %s" {*}[lrange $row 0 5]]
  }
  puts $handle ""
  puts $handle "Worst endpoints (setup, hold):"
  foreach row $rows {
    puts $handle "  [lindex $row 0] [lindex $row 1] [lindex $row 2]: [lindex $row 6], [lindex $row 7]"
  }
}
close $table

if {$failures} {
  puts "FAIL  $failures of [llength $rows] pair slacks negative or missing"
  exit 1
}
puts "PASS  all [llength $rows] pair slacks present and not negative"
