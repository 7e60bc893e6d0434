# orewa_port clock trees, then setup and hold repair on the built trees
source flow/common/open.tcl
source flow/common/report.tcl
source flow/port/settings.tcl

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
read_db [file join [env_list RESULTS_DIR] 8_placed.odb]
set sdc_file [env_list SDC_FUNC]
read_sdc $sdc_file
set_wire_values
set_dont_use [env_list DONT_USE]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]

# Ring macro clock pins
# The tree builder would put the macros on a tree of their own, whose
# arrival nothing ties to the register trees. Their clock pins leave the
# network while the trees are built and get buffers of their own after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ring_macro} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# Trees
# SLVT buffers, barred everywhere else, keep the common insertion delay of
# clk_sys, div2 and div4 short, because the div2 tree through the top to the
# far partition has to stay within its limit. The sink slew aim is set at
# the slow corner so that register clock pins stay under 60 ps at the
# typical one.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -max_skew 30 -max_sink_slew $clock_sink_slew -apply_ndr none
set_dont_use $clock_buffers

# Each macro clock pin gets a buffer of its own, fed from the root of its
# clock's tree and placed beside the root's driver. That clocks the macro
# well ahead of the registers around it, which pays for its 50 ps hold time
# on the write and address inputs and gives the read access as much. The
# long wire to the macro hangs on the new buffer, so the root of the
# register tree keeps its load.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
foreach {iterm net} $macro_clocks {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
  if {$driver ne ""} {
    lassign [$driver getAvgXY] found x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [$box xMin]
    set y [expr {[$box yMin] - 2000}]
  }
  $iterm connect $net
  set name [string map {. _} [$inst getName]]_$pin
  insert_buffer -load_pins [list [$inst getName]/$pin] -buffer_cell $macro_clock_buffer \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
  puts "cts: [$inst getName]/$pin buffered from [$net getName]"
}

# Constraints again on the built trees, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# One insertion delay for clk_sys, div2 and div4
# The top delivers the three clock pins together, so the earliest tree gets
# a buffer at its root, the size that brings the three mean register
# arrivals at the slow corner closest, until no buffer narrows their spread.
set balance_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set synchronous {clk_sys clk_sys div2 clk_div2 div4 clk_div4}

proc tree_spread {clocks} {
  set arrivals [dict create]
  foreach {clock port} $clocks {
    dict set arrivals $clock [mean_clock_arrival $clock slow]
  }
  set earliest [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
  set values [dict values $arrivals]
  list [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $earliest $arrivals
}

lassign [tree_spread $synchronous] spread earliest arrivals
puts "cts: mean arrivals before balancing $arrivals"
for {set step 0} {$step < 8} {incr step} {
  set port [dict get $synchronous $earliest]
  set root [[$block findBTerm $port] getNet]
  set pin_box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0 - 2.0}]]
  set best ""
  set best_spread $spread
  foreach cell $balance_buffers {
    begin_trial
    insert_buffer -net [$root getName] -buffer_cell $cell -location $location \
      -buffer_name clock_balance_$step -net_name clock_balance_$step
    estimate_parasitics -placement
    set trial_spread [lindex [tree_spread $synchronous] 0]
    end_trial -undo
    if {$trial_spread < $best_spread} {
      set best $cell
      set best_spread $trial_spread
    }
  }
  if {$best eq ""} break
  insert_buffer -net [$root getName] -buffer_cell $best -location $location \
    -buffer_name clock_balance_$step -net_name clock_balance_$step
  estimate_parasitics -placement
  puts "cts: $best at the root of $earliest"
  lassign [tree_spread $synchronous] spread earliest arrivals
}
puts [format "cts: mean arrivals after balancing %s, spread %.1f ps" $arrivals $spread]

# The trees stay as built
# Repair would otherwise resize tree buffers to move clock edges, which
# breaks the balance between the three clocks and the slew at the leaves.
set kept [dict create]
set nets [lmap port {clk_sys clk_div2 clk_div4 rx_clk} { [$block findBTerm $port] getNet }]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $kept [$inst getName]]} continue
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match u_rx_clock_mux.* [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set kept [$inst getName] 1
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "cts: [dict size $kept] tree cells kept"

# Both modes at both corners, with the port budgets on the balanced trees
# Scan shift is timed beside the functional mode, so that hold on the scan
# paths, which the functional mode holds constant, is repaired too.
read_sdc -mode func $sdc_file
read_sdc -mode shift [env_list SDC_SHIFT]
define_scene shift_slow -mode shift -liberty [env_list LIBS_SLOW]
define_scene shift_fast -mode shift -liberty [env_list LIBS_FAST]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Repair
repair_timing -setup -skip_pin_swap

# Hold cells only at ends under the margin. By default the repair also pads
# ends that already meet it, which the extracted layout does not need.
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement -verbose

# Reports, the timing summary worst over both modes and corners
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
}
report_clock_skew -setup
report_clock_skew -hold
report_cts -out_file [file join [env_list RESULTS_DIR] 9_cts_tree.rpt]
clock_summary [file join [env_list RESULTS_DIR] 9_cts_timing.tsv]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  > [file join [env_list RESULTS_DIR] 9_cts_setup.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  > [file join [env_list RESULTS_DIR] 9_cts_hold.rpt]
report_design_area

save_stage 9_cts
