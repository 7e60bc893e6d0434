# Timing summary of a stage: worst and total slack by clock, and hold
# The crossings bounded by set_max_delay and the reset recovery checks have
# path groups of their own, which are listed after the clocks.

proc clock_summary {file} {
  set out [open $file w]
  puts $out "group\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_failing"
  set groups [lsort [lmap clock [all_clocks] { get_name $clock }]]
  lappend groups "path delay" asynchronous
  foreach group $groups {
    set line [list $group]
    foreach delay {max min} {
      if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000 -slack_max 0} failing]} {
        set failing {}
      }
      if {[catch {find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1} worst_path]} {
        set worst_path {}
      }
      set worst [expr {[llength $worst_path] ? [get_property [lindex $worst_path 0] slack] : "none"}]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      if {$delay eq "max"} {
        lappend line $worst $total [llength $failing]
      } else {
        lappend line $worst [llength $failing]
      }
    }
    puts $out [join $line "\t"]
    puts [join $line "\t"]
  }
  close $out
}
