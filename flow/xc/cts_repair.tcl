# Trees held, port buffers, setup and hold repair, reports

# The trees stay as built
# Repair would otherwise resize tree cells to move clock edges, which breaks
# the balance between the clocks, the TSI lead and the slew at the leaves.
set kept [dict create]
set nets [list [$clock_port getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $kept [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        $inst setDoNotTouch 1
        dict set kept [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
puts "cts: [dict size $kept] clock cells kept"

# Repair, the changed nets routed again
# The SLVT cells freed for the clock network are barred again here.
set_dont_use [env_list DONT_USE]
estimate_parasitics -global_routing
global_route -start_incremental

# Port buffers
# Setup repair before the tree can take a port's buffer out, which leaves
# the port on logic. Such a port gets its buffer back, held against repair.
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk_sys|rx_clk_[0-9]+|test_mode|scan_en)$} $name]} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match fakeram* [$master getName]] || [regexp {^(BUF|HB)} [$master getName]]} continue
    set logic 1
  }
  if {!$logic} continue
  set box [$bterm getBBox]
  incr buffer_count
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_L \
    -location [list [microns [$box xMax]] [microns [$box yMin]]] \
    -buffer_name port_buffer_$buffer_count -net_name port_buffer_$buffer_count
  foreach iterm [concat [[$bterm getNet] getITerms] [$net getITerms]] {
    set inst [$iterm getInst]
    if {[string match port_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lappend restored $name
}
puts "cts: port buffers restored at [llength $restored] ports: $restored"

# Hold waits for the global-route stage. Repaired here, on estimates that
# read the TSI macro clocks about 60 ps later against their channel
# registers than global routes and extraction do, it padded some 10,900
# TSI write inputs that needed no delay (run S3).
repair_timing -setup -skip_pin_swap
# The leaf buffers that the steps above left far from their sinks move
# beside them again before the last legalization.
set moved_leaves [hold_clock_cells [far_leaves]]
detailed_placement
foreach inst $moved_leaves {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
check_placement -verbose
puts "cts: [llength [far_leaves]] leaf buffers more than 10 um from their sinks at the end"

# Reports, the timing summary worst over both modes and corners
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_clock_skew -setup
report_clock_skew -hold
clock_summary [file join [env_list RESULTS_DIR] 7_cts_timing.tsv]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > [file join [env_list RESULTS_DIR] 7_cts_setup.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > [file join [env_list RESULTS_DIR] 7_cts_hold.rpt]
report_design_area
