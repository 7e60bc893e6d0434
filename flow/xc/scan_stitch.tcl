# orewa_xc scan chains, stitched by location after global placement
source flow/common/open.tcl
source flow/common/scan_stitch.tcl
open_stage 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_chain_max 600

# The top's own chains
# Scan pins that reach a partition carry its chains straight through, and
# placement may already have buffered them. The RTL leaves the top's own
# scan_in bits unread, so they are the ones whose net has no load yet.
set chain_bits {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_bits $bit
  }
}
set chain_bits [lsort -integer $chain_bits]
set scan_chains [llength $chain_bits]
set expected {}
for {set bit 0} {$bit < $scan_chains} {incr bit} {
  lappend expected $bit
}
if {$scan_chains == 0 || $chain_bits ne $expected} {
  error "scan_stitch: the top's scan_in bits are not 0 to [expr {$scan_chains - 1}]: $chain_bits"
}
puts "scan_stitch: $scan_chains chains of the top, scan_in and scan_out bits 0 to [expr {$scan_chains - 1}]"

set domains [scan_domains $scan_chains $scan_chain_max]
set makers [clock_makers $domains]

# Bands by density
# A slice's band height is set by its own density, so that links stay short
# in the dense TSI channels and in the sparse band alike.
proc scan_band {flops} {
  global dbu
  set xs [lmap inst $flops { lindex [centre $inst] 0 }]
  set ys [lmap inst $flops { lindex [centre $inst] 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  expr {max(int(1.08 * $dbu), int(sqrt(2.0 * $width * $height / [llength $flops])))}
}

set chains [scan_slices $domains $scan_chains $scan_chain_max]

# Chains in order of their west end, so that the lower scan bits, whose pins
# stand first on the west edge, take the western chains
set chains [lmap item [lsort -integer -index 0 [lmap chain $chains {
  list [tcl::mathfunc::min {*}[lmap inst $chain { lindex [centre $inst] 0 }]] $chain
}]] { lindex $item 1 }]

# A chain that spans the die ends at its west end, next to its scan_out pin,
# because the output budget leaves the last link less time than the first.
set chains [lmap chain $chains {
  set first_x [lindex [centre [lindex $chain 0]] 0]
  set last_x [lindex [centre [lindex $chain end]] 0]
  expr {$last_x > $first_x + 20 * $dbu ? [lreverse $chain] : $chain}
}]

set chains [keep_synchronizers $chains $scan_chain_max]

# The AXI4-Lite read ready is arready_q and core_ready, and in shift, where
# the reset synchronizers pass, core_ready is settle[2]. With settle[2]
# right behind arready_q, the ready output is high in shift only in the
# cycle after arready_q's shifted content rises, so it rises and falls with
# the contents that pass, never stays high for two clk_sys cycles, and does
# not depend on where else the placer put the two flops.
set chains [follow_on_chain $chains {u_axi_slave.arready_q[$]*} {u_axi_slave.settle\\\[2\\\][$]*} $scan_chain_max]
stitch_chains $chains $makers

global_connect

save_stage 4_stitch
