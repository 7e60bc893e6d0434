# Hold delays on the scan links behind the divider flops

# The divider flops are clocked at the end of the trunk, well ahead of every
# register, and their output is part of the div2 and div4 source paths, which
# repair leaves alone. The flop that follows each of them on its chain gets
# its hold delay here.
proc hold_slack {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}
set scan_links {}
foreach inst [$block getInsts] {
  if {[string match scan_link_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend scan_links [iterm_name $iterm]
      }
    }
  }
}
foreach pin $scan_links {
  for {set step 0} {$step < 12} {incr step} {
    estimate_parasitics -global_routing
    set slack [hold_slack $pin]
    if {$slack >= 15.0} break
    set cell [expr {$slack < -60.0 ? "HB4xp67_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    lassign [iterm_place [iterm_of $pin]] x y
    incr buffer_count
    global_route -start_incremental
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name scan_delay_$buffer_count -net_name scan_delay_$buffer_count
    global_route -end_incremental
  }
  puts [format "cts: scan link into %s, hold slack %.1f ps after %d delay cells" $pin [hold_slack $pin] $step]
}
