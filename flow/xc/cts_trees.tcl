# Register trees of clk_sys, div2 and div4

# SLVT buffers, balanced and not timing-driven
# The sink slew aim is set at the slow corner so that register clock pins
# stay under 60 ps at the typical one.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -clk_nets [list [$sys_net getName] [$div2_net getName] [$div4_net getName]] \
  -buf_list $clock_buffers -max_skew 40 -max_sink_slew $clock_sink_slew -no_timing -apply_ndr none

# The tree builder leaves a clock with a handful of registers unbuffered,
# which is the case for div4 at the top.
foreach net [list $div2_net $div4_net] {
  set loads [net_loads $net]
  if {[llength $loads] && ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lassign [iterm_place [lindex $loads 0]] x y
    incr buffer_count
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL -location [list $x $y] \
      -buffer_name clock_leaf_$buffer_count -net_name clock_leaf_$buffer_count
    puts "cts: [$net getName] had [llength $loads] sinks and no tree, one buffer added"
  }
}

# Leaf buffers far from their sinks move beside them
set leaf_targets [far_leaves]
foreach target [lrange $leaf_targets 0 4] {
  puts "cts: leaf [[lindex $target 0] getName] at [[lindex $target 0] getLocation], sinks around [lrange $target 1 2]"
}
set moved_leaves [hold_clock_cells $leaf_targets]
detailed_placement
foreach inst $moved_leaves {
  $inst setPlacementStatus PLACED
}
puts "cts: [llength [far_leaves]] leaf buffers still more than 10 um from their sinks"

# Constraints again on the built trees, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set div2_pins [clock_registers div2 7]
set sys_pins [clock_registers clk_sys]
set div4_pins [clock_registers div4]
puts [format "cts: mean register arrival at the slow corner: div2 %.1f, clk_sys %.1f, div4 %.1f ps" \
  [mean_arrival $div2_pins slow] [mean_arrival $sys_pins slow] [mean_arrival $div4_pins slow]]
