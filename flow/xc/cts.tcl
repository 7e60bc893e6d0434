# orewa_xc clock trees: the clk_sys trunk, the divider trees, the partition
# and TSI clock pins, then setup and hold repair on the built trees
source flow/common/open.tcl
source flow/common/report.tcl
source flow/xc/settings.tcl

# Libraries at both corners
read_lef [env_list TECH_LEF]
foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
define_corners slow fast
foreach lib [env_list LIBS_SLOW] {
  read_liberty -corner slow $lib
}
foreach lib [env_list LIBS_FAST] {
  read_liberty -corner fast $lib
}
read_db [file join [env_list RESULTS_DIR] 6_placed.odb]
set sdc_file [env_list SDC_FUNC]
read_sdc $sdc_file
set_wire_values
set_dont_use [env_list DONT_USE]

# Clock nets on M5 to M7
# On the lower layers the div2 tree comes out about 50 ps later at the slow
# corner, which the divider in the middle of the die cannot spare.
set clock_layers M5-M7
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_of {name} {
  set at [string last / $name]
  [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]] findITerm [string range $name [expr {$at + 1}] end]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

# The cell that drives the net of a load pin
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Clock arrival at a pin in one scene, midway between early and late
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at $pin in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

# Buffer names stay unique across the calls below
set buffer_count 0
proc add_buffer {cell load_pin location prefix} {
  global buffer_count
  incr buffer_count
  insert_buffer -buffer_cell $cell -load_pins [list $load_pin] -location $location \
    -buffer_name ${prefix}_$buffer_count -net_name ${prefix}_$buffer_count
  driver_of [iterm_of $load_pin]
}

# Clock pins of macros and partitions
# The tree builder puts macros and hardened blocks on a tree of their own,
# whose arrival nothing ties to the register trees. Their clock pins leave
# the network while the trees are built and get chains of their own after.
set held {}
foreach inst [$block getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    fakeram7_* { set pins {clk} }
    orewa_port { set pins {clk_sys clk_div2 clk_div4} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    lappend held $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $held] / 2}] macro and partition clock pins held out of the trees"

# clk_sys trunk
# The trunk runs from the west pin along the middle of the band to the
# dividers, so that the div2 and div4 trees start in the middle of the die.
# Its buffers keep clear of the macros and partitions on the way.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_buffers 3
set trunk_layers M6-M7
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
proc clear_spot {x y} {
  global blocked macro_halo_y
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - 2 * $macro_halo_y : $y1 + 2 * $macro_halo_y}]
    }
  }
  list $x $y
}

# The net behind the last trunk buffer, walked from the pin
proc trunk_end {} {
  set net [[[ord::get_db_block] findBTerm clk_sys] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1 || ![string match clock_trunk_* [[[lindex $loads 0] getInst] getName]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

for {set step 0} {$step < $trunk_buffers} {incr step} {
  set x [expr {$pin_x + 1.0 + ($middle_x - $pin_x - 1.0) * $step / ($trunk_buffers - 1)}]
  set y [expr {$step == $trunk_buffers - 1 ? $middle_y : $pin_y}]
  incr buffer_count
  insert_buffer -net [[trunk_end] getName] -buffer_cell $trunk_buffer -location [clear_spot $x $y] \
    -buffer_name clock_trunk_$buffer_count -net_name clock_trunk_$buffer_count
}

# The trunk nets go on the two upper layers, whose wires are the least
# resistive: the trunk then takes about 25 ps less at the slow corner than on
# M4 and M5.
set trunk_nets {}
set net [$clock_port getNet]
while {$net ne [trunk_end]} {
  lappend trunk_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set_net_routing -layers $trunk_layers $trunk_nets
set trunk_net [trunk_end]
puts [format "cts: clk_sys trunk of %d buffers from x %.1f to the dividers at (%.1f, %.1f) um" $trunk_buffers $pin_x $middle_x $middle_y]

# At the end of the trunk the divider flops that make div2 and div4, and the
# shift legs of their clock muxes, stay on the trunk, so both divided clocks
# start together in both modes. Every other clk_sys register hangs on a tree
# of its own, whose root is delayed below to meet the div2 registers.
set divider_sinks {}
set register_sinks {}
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set name [[$iterm getInst] getName]
  if {[regexp {u_divider\.div[24]_flop|u_div[24]_delay} $name]} {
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
puts "cts: [llength $divider_sinks] divider sinks on the trunk, [llength $register_sinks] clk_sys registers behind [$sys_root getName]"

# Divided clocks from their mux outputs
proc mux_net {clock} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_clocking.*${clock}_mux" [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "cts: no clock mux for $clock"
}
# Each mux is a weak AO22 cell whose delay grows fast with its load, so it
# drives one strong buffer, and the tree and the partition and map chains
# hang behind that.
set div2_net [mux_net div2]
set div4_net [mux_net div4]
proc root_buffer {net cell} {
  global buffer_count
  set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
  set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; iterm_name $term }]
  incr buffer_count
  insert_buffer -buffer_cell $cell -load_pins $loads -location [iterm_place $driver] \
    -buffer_name clock_mux_root_$buffer_count -net_name clock_mux_root_$buffer_count
  [[driver_of [iterm_of [lindex $loads 0]]] findITerm Y] getNet
}
set div2_net [root_buffer $div2_net BUFx16f_ASAP7_75t_L]
set div4_net [root_buffer $div4_net BUFx12f_ASAP7_75t_L]

# Trees
# LVT buffers only, as in the partition, because div2 has to reach the far
# partitions within its limit. The trees are balanced, not timing-driven.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [list [$sys_net getName] [$div2_net getName] [$div4_net getName]] \
  -buf_list $clock_buffers -max_skew 40 -no_timing -apply_ndr none

# The tree builder leaves a clock with a handful of registers unbuffered,
# which is the case for div4 at the top.
foreach net [list $div2_net $div4_net] {
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] && ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lassign [iterm_place [lindex $loads 0]] x y
    incr buffer_count
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
      -buffer_name clock_leaf_$buffer_count -net_name clock_leaf_$buffer_count
    puts "cts: [$net getName] had [llength $loads] sinks and no tree, one buffer added"
  }
}

# Constraints again on the built trees, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register arrivals at the slow corner, as the trees came out
# The registers of a divided clock count under clk_sys too, so each pin is
# taken by the clocks that reach it.
proc clock_registers {clock {every 1}} {
  set found {}
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[lmap reached [get_property $pin clocks] { get_name $reached }] ne [list $clock]} continue
    if {[regexp {u_divider\.div[24]_flop} [get_full_name $inst]]} continue
    if {[incr count] % $every} continue
    lappend found [get_full_name $pin]
  }
  return $found
}
set div2_pins [clock_registers div2 7]
set sys_pins [clock_registers clk_sys]
set div4_pins [clock_registers div4]
set div2_mean [mean_arrival $div2_pins slow]
puts [format "cts: mean register arrival at the slow corner: div2 %.1f, clk_sys %.1f, div4 %.1f ps" \
  $div2_mean [mean_arrival $sys_pins slow] [mean_arrival $div4_pins slow]]

# Partition clock pins
# The partition builds its clk_sys, div2 and div4 trees to one insertion
# delay, which its model gives as the clock tree path at each pin. Each
# partition pin is reached that much ahead of the top's div2 registers, so
# that the partition's flops line up with the top's.
proc model_insertion {} {
  foreach lib [env_list LIBS_SLOW] {
    if {[string match *orewa_port* [file tail $lib]]} {
      set model $lib
    }
  }
  set in [open $model]
  set text [read $in]
  close $in
  set values {}
  foreach pin {clk_div2 clk_div4} {
    set at [string first "pin(\"$pin\")" $text]
    foreach kind {min max} {
      set arc [string first "timing_type : ${kind}_clock_tree_path" $text $at]
      regexp -start $arc {cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $text -> table
      # Entry for a 20 ps clock slew at the pin
      lappend values [lindex [split $table ,] 3]
    }
  }
  expr {([tcl::mathop::+ {*}$values]) / [llength $values]}
}
set partition_insertion [model_insertion]

# Each held pin gets a chain of its own: a buffer beside the source, and more
# on the way every 70 um, the last beside the pin.
set chain_buffer BUFx12f_ASAP7_75t_L
set chain_step 70.0
proc drive_pin {iterm net prefix {first_buffer ""}} {
  global chain_buffer chain_step
  if {$first_buffer eq ""} {
    set first_buffer $chain_buffer
  }
  set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
  lassign [iterm_place $driver] x0 y0
  lassign [iterm_place $iterm] x1 y1
  $iterm connect $net
  set pin [iterm_name $iterm]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set hops [expr {max(1, int(ceil($length / $chain_step)))}]
  set first [add_buffer $first_buffer $pin [clear_spot $x0 $y0] $prefix]
  for {set hop 1} {$hop < $hops} {incr hop} {
    set way [expr {$length * $hop / $hops}]
    set along [expr {min($way, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
    set up [expr {$way - $along}]
    set y [expr {$y0 + ($y1 > $y0 ? $up : -$up)}]
    add_buffer $chain_buffer $pin [clear_spot $x $y] $prefix
  }
  return "[$first getName]/A"
}

set sources [dict create clk_sys $trunk_net clk_div2 $div2_net clk_div4 $div4_net]
set div4_first [lmap term [$div4_net getITerms] { if {![$term isInputSignal]} continue; iterm_name $term }]
set chains {}
set tsi_macros {}
set map_macros {}
foreach {iterm net} $held {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch -glob -- [[$inst getMaster] getName] {
    orewa_port {
      # The clock muxes are weak AO22 cells, so the chains that hang on them
      # start with a small buffer.
      set head [expr {$pin eq "clk_sys" ? "" : "BUFx6f_ASAP7_75t_L"}]
      set first [drive_pin $iterm [dict get $sources $pin] clock_port $head]
      lappend chains [list partition [iterm_name $iterm] $first]
    }
    fakeram7_256x256 {
      lappend tsi_macros $iterm
    }
    default {
      lappend map_macros $iterm $net
    }
  }
}

# Map banks
# Each map macro clock pin gets a buffer of its own from the div2 root, which
# clocks the macro well ahead of its registers and pays for its hold time.
foreach {iterm net} $map_macros {
  drive_pin $iterm $net clock_map BUFx6f_ASAP7_75t_L
  puts "cts: [iterm_name $iterm] driven from the div2 root"
}

# TSI clock pins
# Each TSI macro is clocked ahead of the div2 registers in its channel, by a
# lead that pays for the macro's hold time on its 266 inputs, at the fast
# corner in both modes. Its chain starts at the end of the trunk and is
# delayed below until the lead comes down to the aim.
set tsi_lead 25.0
foreach iterm $tsi_macros {
  set first [drive_pin $iterm $trunk_net clock_tsi]
  lassign [iterm_place $iterm] x y
  set channel_pins {}
  foreach group [$block getGroups] {
    if {![string match tsi_channel_* [$group getName]]} continue
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) > 40.0} continue
    foreach member [$group getInsts] {
      if {[string match SDFH* [[$member getMaster] getName]]} {
        lappend channel_pins "[$member getName]/CLK"
      }
    }
  }
  set sample {}
  for {set k 0} {$k < [llength $channel_pins]} {incr k 40} {
    lappend sample [lindex $channel_pins $k]
  }
  lappend chains [list tsi [iterm_name $iterm] $first $sample]
}

lappend chains [list registers clk_sys "[$sys_root getName]/A"]
lappend chains [list registers div4 $div4_first]

# Scan shift beside the functional mode, for the TSI lead in both modes
read_sdc -mode func $sdc_file
read_sdc -mode shift [env_list SDC_SHIFT]
define_scene shift_slow -mode shift -liberty [env_list LIBS_SLOW]
define_scene shift_fast -mode shift -liberty [env_list LIBS_FAST]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Global routes for the tuning
# Against the chains, placement estimates read the div2 tree about 60 ps
# earlier at the fast corner than the global routes do, so the chains are
# tuned, and the trees repaired, on global routes with the routing stage's
# layer adjustment. Each round of edits is routed again incrementally.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion
estimate_parasitics -global_routing

# Aims, once every chain hangs on its source
# The chains load the trunk end and the clock muxes, which moves the div2
# tree, so its mean is taken again here. A partition whose div2 or div4 pin
# is already later than the ideal aim, as the far ones are, has all three
# pins aimed at that later time instead, since delay can only be added.
set div2_mean [mean_arrival $div2_pins slow]
set ideal_target [expr {$div2_mean - $partition_insertion}]
set partition_targets [dict create]
foreach chain $chains {
  lassign $chain kind name
  if {$kind ne "partition"} continue
  set partition [lindex [split $name /] 0]
  set floor $ideal_target
  if {![string match */clk_sys $name]} {
    set floor [expr {max($ideal_target, [arrival $name slow] + 1.0)}]
  }
  if {![dict exists $partition_targets $partition] || [dict get $partition_targets $partition] < $floor} {
    dict set partition_targets $partition $floor
  }
}
puts [format "cts: div2 mean %.1f ps, partition insertion %.1f ps from its model, ideal pin aim %.1f ps" \
  $div2_mean $partition_insertion $ideal_target]
dict for {partition target} $partition_targets {
  puts [format "cts: %s clock pins aimed at %.1f ps" $partition $target]
}

# A sample of the channel registers stands for each TSI macro's channel.
set tsi_samples [dict create]
foreach chain $chains {
  if {[lindex $chain 0] eq "tsi"} {
    dict set tsi_samples [lindex $chain 1] [lindex $chain 3]
  }
}

# Delays on the chains
# In each round every chain that is short of its aim gets one more delay
# cell at its head, the largest whose delay the shortfall covers; the
# chain's own buffers behind it restore the edge. Delays are in ps at the
# corner that judges the chain. The TSI chains take RVT cells only: their
# wires scale little between corners, and RVT gates bring their slow-corner
# delay closer to that of the divider and the div2 tree, so that a lead set
# at the fast corner does not grow as much at the slow one.
set delay_cells {
  partition {HB4xp67_ASAP7_75t_R {130 70} BUFx4_ASAP7_75t_L {16 9} BUFx2_ASAP7_75t_L {12 7}}
  registers {HB4xp67_ASAP7_75t_R {130 70} BUFx4_ASAP7_75t_L {16 9} BUFx2_ASAP7_75t_L {12 7}}
  tsi {HB4xp67_ASAP7_75t_R {130 70} BUFx2_ASAP7_75t_R {22 11}}
}
set clk_sys_aim $div2_mean
proc shortfall {chain} {
  global partition_targets clk_sys_aim div2_mean sys_pins div4_pins tsi_lead
  lassign $chain kind name first sample
  switch -- $kind {
    partition {
      set target [dict get $partition_targets [lindex [split $name /] 0]]
      return [list [expr {$target - [arrival $name slow]}] 0]
    }
    tsi {
      set leads {}
      foreach scene {fast shift_fast} {
        lappend leads [expr {[mean_arrival $sample $scene] - [arrival $name $scene]}]
      }
      return [list [expr {[tcl::mathfunc::min {*}$leads] - $tsi_lead}] 1]
    }
    registers {
      if {$name eq "clk_sys"} {
        return [list [expr {$clk_sys_aim - [mean_arrival $sys_pins slow]}] 0]
      }
      return [list [expr {$div2_mean - [mean_arrival $div4_pins slow]}] 0]
    }
  }
}

for {set round 0} {$round < 24} {incr round} {
  estimate_parasitics -global_routing
  set open 0
  set next {}
  global_route -start_incremental
  foreach chain $chains {
    lassign [shortfall $chain] short corner
    set chosen ""
    set cells [dict get $delay_cells [lindex $chain 0]]
    foreach {cell delays} $cells {
      set delay [lindex $delays $corner]
      if {$short >= $delay || ($cell eq [lindex $cells end-1] && $short >= 0.6 * $delay)} {
        set chosen $cell
        break
      }
    }
    if {$chosen ne ""} {
      set first [lindex $chain 2]
      lassign [iterm_place [iterm_of [lindex $first 0]]] x y
      incr buffer_count
      insert_buffer -buffer_cell $chosen -load_pins $first -location [list $x $y] \
        -buffer_name clock_delay_$buffer_count -net_name clock_delay_$buffer_count
      lset chain 2 "[[driver_of [iterm_of [lindex $first 0]]] getName]/A"
      incr open
    }
    lappend next $chain
  }
  global_route -end_incremental
  set chains $next
  if {!$open} break
}
estimate_parasitics -global_routing

# Partition pins to within a few ps
# A whole delay cell is too coarse for the 10 ps window of a partition's
# three clock pins, so the head cell of each chain that is off by more than
# 3 ps takes the buffer size that brings its pin nearest the aim.
set head_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set db [ord::get_db]
foreach chain $chains {
  lassign $chain kind name first
  if {$kind ne "partition"} continue
  set short [lindex [shortfall $chain] 0]
  if {abs($short) <= 3.0} continue
  set head [[iterm_of $first] getInst]
  set best [[$head getMaster] getName]
  set best_short $short
  foreach cell $head_cells {
    $head swapMaster [$db findMaster $cell]
    set trial [lindex [shortfall $chain] 0]
    if {abs($trial) < abs($best_short)} {
      set best $cell
      set best_short $trial
    }
  }
  $head swapMaster [$db findMaster $best]
}
estimate_parasitics -global_routing
foreach chain $chains {
  lassign [shortfall $chain] short corner
  puts [format "cts: %s %s %.1f ps short of its aim at the %s corner" [lindex $chain 0] [lindex $chain 1] $short \
    [expr {$corner ? "fast" : "slow"}]]
}
foreach chain $chains {
  lassign $chain kind name first
  if {$kind ne "tsi"} continue
  set sample [dict get $tsi_samples $name]
  set leads {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend leads [format %.1f [expr {[mean_arrival $sample $scene] - [arrival $name $scene]}]]
  }
  puts "cts: lead of $name over its channel registers, slow fast shift_slow shift_fast: $leads"
}

# Scan links behind the divider flops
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
      if {[regexp {^(BUF|INV|HB)} $master] || [regexp {u_div[24]_(delay|mux)|u_divider\.div[24]_flop} [$inst getName]]} {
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

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
check_placement -verbose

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

save_stage 7_cts
