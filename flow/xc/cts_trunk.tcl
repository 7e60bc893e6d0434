# clk_sys trunk from the west pin to the dividers in the middle of the band

# SLVT buffers on wide M6 and M7 wires
# The trunk is a third of the div2 insertion budget. The kit allows M6 and
# M7 wires of 0.16 um as the next width above the minimum, which cuts their
# resistance by five, and the trunk buffers are SLVT like the rest of the
# clock network.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_buffers 3
set trunk_layers M6-M7
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.064}

set clock_port [$block findBTerm clk_sys]
set pin_box [$clock_port getBBox]
set pin_x [microns [$pin_box xMax]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set divider_box [lindex [[$block findRegion dividers] getBoundaries] 0]
set middle_x [microns [expr {([$divider_box xMin] + [$divider_box xMax]) / 2}]]
set middle_y [microns [expr {([$divider_box yMin] + [$divider_box yMax]) / 2}]]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  }
}

# The net behind the last trunk buffer, walked from the pin
proc trunk_end {} {
  set net [[[ord::get_db_block] findBTerm clk_sys] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![string match clock_trunk_* [[[lindex $loads 0] getInst] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

unset_dont_use $trunk_buffer
for {set step 0} {$step < $trunk_buffers} {incr step} {
  set x [expr {$pin_x + 1.0 + ($middle_x - $pin_x - 1.0) * $step / ($trunk_buffers - 1)}]
  set y [expr {$step == $trunk_buffers - 1 ? $middle_y : $pin_y}]
  incr buffer_count
  insert_buffer -net [[trunk_end] getName] -buffer_cell $trunk_buffer -location [clear_spot $x $y] \
    -buffer_name clock_trunk_$buffer_count -net_name clock_trunk_$buffer_count
}

set trunk_nets {}
set net [$clock_port getNet]
while {$net ne [trunk_end]} {
  lappend trunk_nets [$net getName]
  set net [[[[lindex [net_loads $net] 0] getInst] findITerm Y] getNet]
}
set_net_routing -layers $trunk_layers $trunk_nets
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set trunk_net [trunk_end]
puts [format "cts: clk_sys trunk of %d %s from x %.1f to the top's clock gates at (%.1f, %.1f) um" \
  $trunk_buffers $trunk_buffer $pin_x $middle_x $middle_y]

# At the end of the trunk stand the top's two clock gates, so that both
# divided clocks start together. Every clk_sys register, the divider's
# among them, hangs on a tree of its own, which is clocked after the
# partitions' gates, so that no gate sees its enable change before its
# latch closes.
set divider_sinks {}
set register_sinks {}
foreach iterm [net_loads $trunk_net] {
  set name [[$iterm getInst] getName]
  if {[regexp {u_div[24]_gate} $name]} {
    lappend divider_sinks [iterm_name $iterm]
  } else {
    lappend register_sinks [iterm_name $iterm]
  }
}
incr buffer_count
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $register_sinks -location [list $middle_x $middle_y] \
  -buffer_name clock_sys_root_$buffer_count -net_name clock_sys_root_$buffer_count
set sys_root [driver_of [iterm_of [lindex $register_sinks 0]]]
set sys_net [[$sys_root findITerm Y] getNet]
puts "cts: [llength $divider_sinks] clock gates on the trunk, [llength $register_sinks] clk_sys registers behind [$sys_root getName]"
