# Chains to the partition, map and TSI clock pins, tuned on global routes

# Partition insertion delay from the partition's timing model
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

# Each held pin gets a chain of its own from clk_sys: a buffer beside the
# source, and more on the way every 70 um, the last beside the pin. The
# chain of a partition's gate is aimed at the partition pin behind it.
set chain_buffer BUFx12f_ASAP7_75t_SL
set chain_step 70.0
unset_dont_use $chain_buffer
proc drive_pin {iterm net prefix {first_buffer ""}} {
  global chain_buffer chain_step
  if {$first_buffer eq ""} {
    set first_buffer $chain_buffer
  }
  lassign [iterm_place [net_driver $net]] x0 y0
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

set div4_first [lmap term [net_loads $div4_net] { iterm_name $term }]
set chains {}
set tsi_macros {}
set map_macros {}
foreach {iterm net} $held {
  set inst [$iterm getInst]
  set macro_pin [gated_macro $inst]
  if {$macro_pin eq ""} {
    set partition_pin ""
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] eq "orewa_port"} {
        set partition_pin [iterm_name $term]
      }
    }
    if {$partition_pin eq ""} {
      error "cts: [$inst getName] drives no partition pin"
    }
    set first [drive_pin $iterm $trunk_net clock_port]
    lappend chains [list partition $partition_pin $first]
  } elseif {[[[$macro_pin getInst] getMaster] getName] eq "fakeram7_256x256"} {
    lappend tsi_macros $iterm $macro_pin
  } else {
    lappend map_macros $iterm $net $macro_pin
  }
}

# Macro gates beside their macros
# Each gate moves to the free site nearest its macro's clock pin, so that
# the gated net is a short stub and the chain ends at the gate. The gates
# stay there, fixed for the legalizer.
set gated_pins $tsi_macros
foreach {iterm net macro_pin} $map_macros {
  lappend gated_pins $iterm $macro_pin
}
set gate_targets {}
foreach {iterm macro_pin} $gated_pins {
  lassign [iterm_place $macro_pin] x y
  lappend gate_targets [list [$iterm getInst] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
set placed_gates [hold_clock_cells $gate_targets "macro clock gates"]
if {[llength $placed_gates] != [llength $gate_targets]} {
  error "cts: [llength $placed_gates] of [llength $gate_targets] macro clock gates placed beside their macros"
}
detailed_placement
foreach {iterm macro_pin} $gated_pins {
  lassign [iterm_place [[$iterm getInst] findITerm GCLK]] x0 y0
  lassign [iterm_place $macro_pin] x1 y1
  puts [format "cts: %s %.1f um from %s" [[$iterm getInst] getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [iterm_name $macro_pin]]
}

# Map banks
# Each map bank's gate gets a buffer of its own from the div2 root, which
# clocks the macro well ahead of its registers and pays for its hold time.
foreach {iterm net macro_pin} $map_macros {
  drive_pin $iterm $net clock_map BUFx6f_ASAP7_75t_L
  puts "cts: [iterm_name $macro_pin] driven from the div2 root through its gate"
}

# TSI clock pins
# Each TSI macro is clocked ahead of the div2 registers in its channel, by a
# lead that pays for the macro's 50 ps hold time on its 266 inputs, at the
# fast corner in both modes. Its chain starts at the end of the trunk and is
# delayed below until the lead comes down to the aim. A lead of 25 ps left
# every write input some 15 ps short, which took over 10,000 hold buffers.
set tsi_lead 70.0
foreach {iterm macro_pin} $tsi_macros {
  set first [drive_pin $iterm $trunk_net clock_tsi]
  lassign [iterm_place $macro_pin] x y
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
  lappend chains [list tsi [iterm_name $macro_pin] $first $sample]
}

lappend chains [list registers clk_sys "[$sys_root getName]/A"]
lappend chains [list registers div4 $div4_first]

# Scan shift beside the functional mode, for the TSI lead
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

# The top's few clk_sys registers are clocked ahead of its div2 registers,
# so that they stay within their 350 ps limit and within 100 ps of the
# partitions' clk_sys registers, which the partitions line up with div2.
# The aim is relative, because global-route estimates read every clock
# about 40 ps later than extraction does over the wide trunk wires.
set clk_sys_aim [expr {$div2_mean - $clock_sys_lead}]
puts [format "cts: clk_sys registers aimed at %.1f ps" $clk_sys_aim]

set tsi_samples [dict create]
foreach chain $chains {
  if {[lindex $chain 0] eq "tsi"} {
    dict set tsi_samples [lindex $chain 1] [lindex $chain 3]
  }
}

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

# Partition pins within a few ps at both corners
# A whole delay cell is too coarse for the 10 ps window of a partition's
# three clock pins, and the three chains differ in their cells, so they
# drift apart between corners. The head cell of each chain takes, in turn,
# the size and threshold that keeps the three pins closest at both corners
# and near the aim at the slow one.
set head_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
unset_dont_use $head_cells
proc pin_window {pins target} {
  set cost 0.0
  set slow {}
  foreach scene {slow fast} {
    set values [lmap pin $pins { arrival $pin $scene }]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set cost [expr {max($cost, $spread)}]
    if {$scene eq "slow"} {
      set slow $values
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  expr {$cost + 0.5 * abs($mean - $target)}
}
set partition_chains [dict create]
foreach chain $chains {
  lassign $chain kind name first
  if {$kind ne "partition"} continue
  dict lappend partition_chains [lindex [split $name /] 0] $name $first
}
dict for {partition members} $partition_chains {
  set target [dict get $partition_targets $partition]
  set pins [lmap {name first} $members { set name }]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach {name first} $members {
      set head [[iterm_of $first] getInst]
      set best [[$head getMaster] getName]
      set best_cost [pin_window $pins $target]
      foreach cell $head_cells {
        $head swapMaster [$db findMaster $cell]
        set trial [pin_window $pins $target]
        if {$trial < $best_cost} {
          set best $cell
          set best_cost $trial
        }
      }
      $head swapMaster [$db findMaster $best]
    }
  }
  set line {}
  foreach scene {slow fast} {
    lappend line $scene [join [lmap pin $pins { format %.1f [arrival $pin $scene] }] /]
  }
  puts "cts: $partition clock pins clk_sys/div2/div4 at $line ps"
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

foreach gate $clock_gates {
  $gate setDoNotTouch 1
}
