# Flat timing of the top with every partition copy linked in (ps)

source [file join [file dirname [info script]] timing_common.tcl]

set crossing_count 10

# One session
# Started in tclsh, the script runs itself in a timer session for each mode
# and corner, and then reads their results into the summary.
if {[info exists ::env(CHECK_MODE)]} {
  set partitions [load_design $::env(CHECK_MODE) $::env(CHECK_CORNER)]
  if {[llength $partitions] == 0} {
    puts "FAIL  no partition netlist linked in (CHECK_SPEF_* names none)"
    exit 1
  }

  # Pins on the partitions' edges
  set boundary {}
  foreach instance $partitions {
    set boundary [concat $boundary [get_pins -of_objects [get_cells $instance]]]
  }

  set result [open $::env(CHECK_RESULT) w]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]

    # Worst path of every path group
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $result [join [list $check all [lindex $worst 0] $failing {*}[lrange $worst 1 2]] "\t"]

    # Worst paths through a partition pin
    set crossing [find_timing_paths -through $boundary -path_delay $delay -group_path_count $crossing_count -endpoint_path_count 1]
    set crossing [lsort -real -index 0 [lmap path $crossing {
      list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }]]
    foreach item [lrange $crossing 0 [expr {$crossing_count - 1}]] {
      puts $result [join [list $check boundary [lindex $item 0] "" {*}[lrange $item 1 2]] "\t"]
    }
  }
  close $result
  report_checks -path_delay min_max -through $boundary -format full_clock_expanded > [file rootname $::env(CHECK_RESULT)].rpt
  exit 0
}

# Summary of all sessions
set failures 0
set sessions [run_sessions [info script] flat]
set summary [open [file join [setting CHECK_OUT] flat_timing.txt] w]
foreach {mode corner file} $sessions {
  set worst [dict create]
  set paths {}
  if {[file readable $file]} {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign [split $line "\t"] check scope slack failing start end
      if {$scope eq "all"} {
        dict set worst $check [list $slack $failing $start $end]
      } elseif {$slack ne ""} {
        if {![dict exists $worst boundary_$check]} {
          dict set worst boundary_$check $slack
        }
        lappend paths [format "    %-5s %10.1f  %s -> %s" $check $slack $start $end]
      }
    }
    close $handle
  }
  foreach handle [list stdout $summary] {
    puts $handle "$mode $corner"
    foreach check {setup hold} {
      set slack ""
      set failing ""
      if {[dict exists $worst $check]} {
        lassign [dict get $worst $check] slack failing start end
      }
      set boundary [expr {[dict exists $worst boundary_$check] ? [dict get $worst boundary_$check] : ""}]
      set ok [expr {$slack ne "" && $boundary ne "" && $slack >= 0 && $boundary >= 0}]
      if {$handle eq "stdout"} {
        incr failures [expr {!$ok}]
      }
      puts $handle [format "  %-5s worst %10s ps (%s failing endpoints), across a partition edge %10s ps  %s" \
        $check [slack_text $slack] [expr {$failing eq "" ? "?" : $failing}] [slack_text $boundary] [expr {$ok ? "" : "FAIL"}]]
      if {$slack ne ""} {
        puts $handle "    worst: $start -> $end"
      }
    }
    puts $handle "  worst paths across a partition edge:"
    puts $handle [join $paths "\n"]
  }
}
close $summary

if {$failures} {
  puts "FAIL  flat timing: $failures of 8 mode, corner and check results negative or missing"
  exit 1
}
puts "PASS  flat timing: setup and hold met in both modes at both corners"
