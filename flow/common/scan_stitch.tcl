# Scan chains by clock domain and location, stitched on the placed design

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
    set master [[$inst getMaster] getName]

    # A bank's clock gate leaves its flops in the domain of the clock it
    # gates. The dividers' gates make div2 and div4 domains of their own.
    if {[string match ICG* $master] && ![string match *u_clocking* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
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
proc scan_domains {chains chain_max} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
  }
  set total 0
  dict for {root flops} $domains {
    incr total [llength $flops]
    puts "scan_stitch: domain $root, [llength $flops] flops"
  }
  if {$total > $chains * $chain_max} {
    error "scan_stitch: $total flops do not fit $chains chains of $chain_max"
  }
  return $domains
}

# Flops that make a clock
# A flop that drives a clock mux, such as a divider flop, has its output net
# on a clock's source path, which timing repair never buffers. The next flop
# on the chain takes its scan data through a buffer of its own, held against
# repair, behind which hold can be padded.
proc clock_makers {domains} {
  set block [ord::get_db_block]
  set makers [dict create]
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
          dict set makers [$source getName] 1
          break
        }
        if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} break
        set net [[$source findITerm A] getNet]
      }
    }
  }
  puts "scan_stitch: flops that make a clock: [dict keys $makers]"
  return $makers
}

# A slice walked up in bands, turning at each band
# Each level gives the band height of a slice in scan_band.
proc walk {flops} {
  set band [scan_band $flops]
  set keyed [lmap inst $flops {
    lassign [centre $inst] x y
    set row_band [expr {$y / $band}]
    list $row_band [expr {$row_band % 2 ? -$x : $x}] $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Chains by domain and location
# Each domain gets the chains that its flops need, and the spare chains go,
# one at a time, to the domain with the longest chains. A domain with k
# chains is cut into k slices of equal count from west to east, and each
# slice is walked so that links stay short. Only where domains outnumber the
# chains do they share one, behind a lockup latch.
proc scan_slices {domains chains chain_max} {
  set share [dict create]
  set needed 0
  dict for {root flops} $domains {
    set count [expr {int(ceil([llength $flops] / double($chain_max)))}]
    dict set share $root $count
    incr needed $count
  }

  set slices {}
  if {$needed <= $chains} {
    for {set spare [expr {$chains - $needed}]} {$spare > 0} {incr spare -1} {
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

    dict for {root flops} $domains {
      set count [dict get $share $root]
      set by_x [lmap item [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
      set size [llength $by_x]
      for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $size / $count}]
        set last [expr {($i + 1) * $size / $count - 1}]
        lappend slices [walk [lrange $by_x $first $last]]
      }
    }
  } else {
    set all {}
    dict for {root flops} $domains {
      set all [concat $all [walk $flops]]
    }
    set size [llength $all]
    for {set i 0} {$i < $chains} {incr i} {
      lappend slices [lrange $all [expr {$i * $size / $chains}] [expr {($i + 1) * $size / $chains - 1}]]
    }
  }
  return $slices
}

# Synchronizers stay whole on a chain
# A synchronizer's first stage feeds its own second stage and nothing else,
# so the second stage follows it on the chain as well, taken from whichever
# chain it fell into. No chain ends on a first stage, since scan_out would be
# a second load.
proc keep_synchronizers {chains chain_max} {
  set block [ord::get_db_block]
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
    if {[llength $chain] > $chain_max} {
      error "scan_stitch: a chain of [llength $chain] flops, over $chain_max"
    }
    lappend ordered $chain
  }
  return $ordered
}

# A flop that follows another on its chain
# The follower is taken from wherever it fell and put right after the leader,
# so that in shift it takes the leader's inverted output one clk_sys cycle
# later. Both must be on a chain, and on the same clock.
# Each is named by a pattern that must match exactly one scan flop.
proc one_scan_flop {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "scan_stitch: [llength $found] scan flops match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc follow_on_chain {chains leader_pattern follower_pattern chain_max} {
  set leader [one_scan_flop $leader_pattern]
  set follower [one_scan_flop $follower_pattern]
  set leader_name [$leader getName]
  set follower_name [$follower getName]
  set leader_clock [clock_root [[$leader findITerm CLK] getNet]]
  set follower_clock [clock_root [[$follower findITerm CLK] getNet]]
  if {$leader_clock ne $follower_clock} {
    error "scan_stitch: $leader_name ($leader_clock) and $follower_name ($follower_clock) are on different clocks"
  }
  set from -1
  set to -1
  for {set c 0} {$c < [llength $chains]} {incr c} {
    if {[lsearch -exact [lindex $chains $c] $follower] >= 0} {
      set from $c
    }
    if {[lsearch -exact [lindex $chains $c] $leader] >= 0} {
      set to $c
    }
  }
  if {$from < 0 || $to < 0} {
    error "scan_stitch: $leader_name or $follower_name is on no chain"
  }
  set source [lindex $chains $from]
  set at [lsearch -exact $source $follower]
  lset chains $from [lreplace $source $at $at]
  set target [lindex $chains $to]
  set here [lsearch -exact $target $leader]
  set target [linsert $target [expr {$here + 1}] $follower]
  if {[llength $target] > $chain_max} {
    error "scan_stitch: a chain of [llength $target] flops, over $chain_max"
  }
  lset chains $to $target
  puts "scan_stitch: $follower_name follows $leader_name on chain $to, position [expr {$here + 1}]"
  return $chains
}

# Stitch chain c from scan_in[c] to scan_out[c]
proc stitch_chains {chains makers} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set link_master [$db findMaster BUFx2_ASAP7_75t_R]

  set report [open [file join [env_list RESULTS_DIR] scan_chains.tsv] w]
  puts $report "chain\tposition\tinstance\tclock"
  set latches 0
  set scan_wire 0.0
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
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
      if {[dict exists $makers [$inst getName]]} {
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
}
