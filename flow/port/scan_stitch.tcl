# orewa_port scan chains, stitched by location after global placement
source flow/common/open.tcl
source flow/port/settings.tcl
open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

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
set segments {}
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
# east, and each slice is walked up in bands of four rows, turning at each
# band, so that every link stays short.
set band [expr {4 * 270}]
proc walk {flops} {
  global band
  set keyed [lmap inst $flops {
    lassign [centre $inst] x y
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
  lappend ordered $chain
}

# Stitch
set report [open [file join [env_list RESULTS_DIR] scan_chains.tsv] w]
puts $report "chain\tposition\tinstance\tclock"
set latches 0
for {set c 0} {$c < [llength $ordered]} {incr c} {
  set chain [lindex $ordered $c]
  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set scan_out [$block findBTerm "scan_out\[$c\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in/scan_out port for chain $c"
  }
  set previous_net [$scan_in getNet]
  set previous_root ""
  set previous_clock ""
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
    set previous_root $root
    set previous_clock $clock_net
    puts $report "$c\t$position\t[$inst getName]\t$root"
    incr position
  }

  # The RTL ties scan_out low: its tie and buffer go, and the port joins the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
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
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous_net
  puts "scan_stitch: chain $c, [llength $chain] flops"
}
close $report
puts "scan_stitch: $latches lockup latches"

global_connect

save_stage 6_stitch
