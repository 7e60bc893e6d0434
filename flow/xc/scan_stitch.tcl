# orewa_xc scan chains, stitched by location after global placement
source flow/common/open.tcl
open_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set scan_chain_max 600

# Clock domain of a flop: the port or cell output that its clock comes from
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
  puts "scan_stitch: domain $root, [llength $flops] flops"
}
if {$total > $scan_chains * $scan_chain_max} {
  error "scan_stitch: $total flops do not fit $scan_chains chains of $scan_chain_max"
}

# Flops that make a clock
# The divider flops drive the div2 and div4 clock muxes, so their output net
# is part of a clock's source path, which timing repair never buffers. The
# next flop on the chain takes their scan data through a buffer of its own,
# held against repair, behind which hold can be padded.
set clock_makers [dict create]
dict for {root flops} $domains {
  if {![regexp {^(.*)/([^/]+)$} $root -> driver_name pin]} continue
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} continue
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < 3} {incr depth} {
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source [$other getInst]
        }
      }
      if {$source eq ""} break
      if {[string match SDFH* [[$source getMaster] getName]]} {
        dict set clock_makers [$source getName] 1
        break
      }
      if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
      set net [[$source findITerm A] getNet]
    }
  }
}
puts "scan_stitch: flops that make a clock: [dict keys $clock_makers]"
set link_master [$db findMaster BUFx2_ASAP7_75t_R]

# Chains per domain
# Each domain gets the chains that its flops need, and the spare chains go,
# one at a time, to the domain with the longest chains. Only where domains
# outnumber the chains do they share one, behind a lockup latch.
set share [dict create]
set needed 0
dict for {root flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($scan_chain_max)))}]
  dict set share $root $count
  incr needed $count
}
if {$needed <= $scan_chains} {
  for {set spare [expr {$scan_chains - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    dict for {root flops} $domains {
      set length [expr {double([llength $flops]) / [dict get $share $root]}]
      if {$length > $longest_length && [llength $flops] > [dict get $share $root]} {
        set longest $root
        set longest_length $length
      }
    }
    if {$longest eq ""} break
    dict incr share $longest
  }
}

# Order by location
# A domain with k chains is cut into k slices of equal count from west to
# east. Each slice is walked up in bands, turning at each band, with the
# band height set by the slice's own density so that links stay short in
# the dense TSI channels and in the sparse band alike.
proc walk {flops} {
  global dbu
  set xs [lmap inst $flops { lindex [centre $inst] 0 }]
  set ys [lmap inst $flops { lindex [centre $inst] 1 }]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set band [expr {max(int(1.08 * $dbu), int(sqrt(2.0 * $width * $height / [llength $flops])))}]
  set keyed [lmap inst $flops x $xs y $ys {
    set row_band [expr {$y / $band}]
    list $row_band [expr {$row_band % 2 ? -$x : $x}] $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set chains {}
if {$needed <= $scan_chains} {
  dict for {root flops} $domains {
    set count [dict get $share $root]
    set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
    set size [llength $by_x]
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * $size / $count}]
      set last [expr {($i + 1) * $size / $count - 1}]
      lappend chains [walk [lrange $by_x $first $last]]
    }
  }
} else {
  set all {}
  dict for {root flops} $domains {
    set all [concat $all [walk $flops]]
  }
  set size [llength $all]
  for {set i 0} {$i < $scan_chains} {incr i} {
    lappend chains [lrange $all [expr {$i * $size / $scan_chains}] [expr {($i + 1) * $size / $scan_chains - 1}]]
  }
}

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

# Synchronizers stay whole on a chain
# A synchronizer's first stage feeds its own second stage and nothing else,
# so the second stage follows it on the chain as well, taken from whichever
# chain it fell into. No chain ends on a first stage, since scan_out would be
# a second load.
set chain_of [dict create]
for {set c 0} {$c < [llength $chains]} {incr c} {
  foreach inst [lindex $chains $c] {
    dict set chain_of [$inst getName] $c
  }
}
for {set c 0} {$c < [llength $chains]} {incr c} {
  foreach inst [lindex $chains $c] {
    set name [$inst getName]
    if {![string match *stage1* $name]} continue
    set partner_name [string map {stage1 stage2} $name]
    if {![dict exists $chain_of $partner_name]} continue
    set partner [$block findInst $partner_name]
    set from [dict get $chain_of $partner_name]
    set source [lindex $chains $from]
    set at [lsearch -exact $source $partner]
    lset chains $from [lreplace $source $at $at]
    set target [lindex $chains $c]
    set here [lsearch -exact $target $inst]
    lset chains $c [linsert $target [expr {$here + 1}] $partner]
    dict set chain_of $partner_name $c
  }
}

set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {[string match *stage1* [[lindex $chain $end] getName]]} {
    for {set i [expr {$end - 1}]} {$i >= 0} {incr i -1} {
      if {![string match *stage1* [[lindex $chain $i] getName]]} {
        set swap [lindex $chain $i]
        lset chain $i [lindex $chain $end]
        lset chain $end $swap
        break
      }
    }
  }
  if {[llength $chain] > $scan_chain_max} {
    error "scan_stitch: a chain of [llength $chain] flops, over $scan_chain_max"
  }
  lappend ordered $chain
}

# Stitch
set report [open [file join [env_list RESULTS_DIR] scan_chains.tsv] w]
puts $report "chain\tposition\tinstance\tclock"
set latches 0
set scan_wire 0.0
for {set c 0} {$c < [llength $ordered]} {incr c} {
  set chain [lindex $ordered $c]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in/scan_out port for chain $c"
  }
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $previous_net
  }
  set previous_root ""
  set previous_clock ""
  set previous_place ""
  set position 0
  foreach inst $chain {
    set clock_net [[$inst findITerm CLK] getNet]
    set root [clock_root $clock_net]

    # Lockup latch on the launching clock, open while it is low
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${c}_$latches"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $previous_clock
      set previous_net [output_net $latch Q]
      $latch setLocation {*}[centre $inst]
      $latch setPlacementStatus PLACED
      incr latches
    }

    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    if {[dict exists $clock_makers [$inst getName]]} {
      set link [odb::dbInst_create $block $link_master "scan_link_${c}_$position"]
      [$link findITerm A] connect $previous_net
      set previous_net [output_net $link Y]
      $link setLocation {*}[centre $inst]
      $link setPlacementStatus PLACED
      $link setDoNotTouch 1
    }
    set previous_root $root
    set previous_clock $clock_net
    set place [centre $inst]
    if {$previous_place ne ""} {
      set scan_wire [expr {$scan_wire + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    }
    set previous_place $place
    puts $report "$c\t$position\t[$inst getName]\t$root"
    incr position
  }

  # The RTL ties scan_out low: its tie and buffer go, and the port joins the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      $iterm disconnect
      if {[string match BUF* $master]} {
        set source [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$source ne "NULL" && [llength [$source getITerms]] == 1} {
          set tie [[lindex [$source getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $source
          }
        }
      } elseif {[string match TIE* $master] && [llength [$tied getITerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous_net
  set xs [lmap inst $chain { lindex [centre $inst] 0 }]
  puts [format "scan_stitch: chain %d, %d flops, x %.1f to %.1f um" $c [llength $chain] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]]
}
close $report
puts [format "scan_stitch: %d lockup latches, %.0f um of links between flops" $latches [expr {$scan_wire / $dbu}]]

global_connect

save_stage 4_stitch
