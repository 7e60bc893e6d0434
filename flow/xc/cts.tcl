# orewa_xc clock trees, one step a tree, then setup and hold repair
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
source flow/xc/cts_common.tcl

# Clock pins of the partitions' and the macros' clock gates
# The tree builder puts macros on a tree of their own, whose arrival nothing
# ties to the register trees. Every macro is clocked through a gate of its
# own, so the clock pins of those gates, and of the gates beside each
# partition, leave the network while the trees are built and get chains of
# their own after.
set held {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match *g_port* [$inst getName]] && [gated_macro $inst] eq ""} continue
  $inst setDoNotTouch 0
  set iterm [$inst findITerm CLK]
  lappend held $iterm [$iterm getNet]
  $iterm disconnect
}
puts "cts: [expr {[llength $held] / 2}] partition and macro gate clock pins held out of the trees"

# Steps
source flow/xc/cts_trunk.tcl
source flow/xc/cts_dividers.tcl
puts "cts: after cts_dividers: [llength [far_leaves]] leaf buffers more than 10 um from their sinks"
source flow/xc/cts_trees.tcl
puts "cts: after cts_trees: [llength [far_leaves]] leaf buffers more than 10 um from their sinks"
source flow/xc/cts_chains.tcl
puts "cts: after cts_chains: [llength [far_leaves]] leaf buffers more than 10 um from their sinks"
source flow/xc/cts_scan_links.tcl
puts "cts: after cts_scan_links: [llength [far_leaves]] leaf buffers more than 10 um from their sinks"
source flow/xc/cts_repair.tcl

save_stage 7_cts
