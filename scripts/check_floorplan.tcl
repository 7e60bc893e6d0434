# Holds a placed orewa_port DEF to the floorplan, pin, scan and routing targets
# Inputs from the environment: CHECK_DEF, TECH_LEF, CELL_LEFS, MACRO_LEFS.

source flow/port/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# A bank's clock gate passes its clock on, so its flops share the domain of
# the clock it gates
proc gated_clock_source {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_clocking* [$inst getName]]} {
      return [gated_clock_source [[$inst findITerm CLK] getNet]]
    }
  }
  return $net
}

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Utilization over the core
# The core is sized so that the synthesized cells, as scan flops, and the
# macros fill the target share. Taps, port buffers and repair add to it, and
# past 14 points more the router on M1 to M5 runs short of tracks.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
result [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $core_utilization + 0.14}] \
  [format "utilization %.1f%% over the core (target %.0f%%, at most %.0f%% once placed)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * ($core_utilization + 0.14)}]]

# Ring macros: orientation, channel, core edge
set ring [lsort -real -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne $ring_macro} continue
  list [um [[$inst getBBox] xMin]] $inst
}]]
result [expr {[llength $ring] == 2}] "[llength $ring] $ring_macro macros (2 expected)"
if {[llength $ring] == 2} {
  set west [lindex $ring 0 1]
  set east [lindex $ring 1 1]
  result [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}] \
    "orientation: west [$west getName] [$west getOrient], east [$east getName] [$east getOrient] (MY and R0, pin edges facing)"
  set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
  set rows [expr {$channel - 2 * $macro_halo}]
  result [expr {$rows >= $ring_channel_min}] \
    [format "ring channel %.2f um, %.2f um of rows inside the halos (at least %.1f)" $channel $rows $ring_channel_min]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set gaps [list [um [expr {[[$west getBBox] xMin] - [$core xMin]}]] \
    [um [expr {[[$west getBBox] yMin] - [$core yMin]}]] [um [expr {[[$east getBBox] yMin] - [$core yMin]}]]]
  result [expr {max(0.0, [tcl::mathfunc::max {*}$gaps]) < $row_height && [tcl::mathfunc::min {*}$gaps] >= 0}] \
    [format "ring macros flush with the core's south-west edges (gaps %s um, under one row)" $gaps]
  set channel_x0 [um [[$west getBBox] xMax]]
  set channel_x1 [um [[$east getBBox] xMin]]
}

# Keep-outs: no cell over a macro or its halo, none outside the core
set inside_halo 0
set outside_core 0
foreach inst $cells {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside_core
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr inside_halo
    }
  }
}
result [expr {$inside_halo == 0}] "$inside_halo cells inside a macro halo of $macro_halo um"
result [expr {$outside_core == 0}] "$outside_core cells outside the core"

# Pin sides, layers and bit order
set die [$block getDieArea]
set wrong_side {}
set wrong_layer {}
set order [dict create]
set supply_wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          lappend supply_wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    if {[llength $pins] == 0} {
      lappend supply_wrong "$name has no pin"
    }
    continue
  }
  if {[llength $pins] == 0} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(rx|tx)_} $name]} {
    set side [expr {[$box yMin] == [$die yMin]}]
    set layers {M3 M5}
  } else {
    set side [expr {[$box yMax] == [$die yMax]}]
    set layers {M5}
  }
  if {!$side} {
    lappend wrong_side $name
  }
  if {[lsearch -exact $layers $layer] < 0} {
    lappend wrong_layer "$name on $layer"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend order $bus [list $bit $x]
  }
  if {[string match rx_* $name] && $name ni {rx_clk rx_rst_n} && [info exists channel_x0]} {
    if {[um $x] < $channel_x0 || [um $x] > $channel_x1} {
      lappend wrong_side "$name (not under the ring channel)"
    }
  }
}
result [expr {[llength $wrong_side] == 0}] "pin sides: rx_* and tx_* south, the rest north ([llength $wrong_side] wrong: [lrange $wrong_side 0 4])"
result [expr {[llength $wrong_layer] == 0}] "pin layers: south on M3 and M5, north on M5 ([llength $wrong_layer] wrong: [lrange $wrong_layer 0 4])"
set unordered {}
dict for {bus bits} $order {
  set xs [lmap item [lsort -integer -index 0 $bits] { lindex $item 1 }]
  if {$xs ne [lsort -integer $xs]} {
    lappend unordered $bus
  }
}
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} {
    lappend supply_wrong "no $supply pin"
  }
}
result [expr {[llength $supply_wrong] == 0}] "supply pins as M6 straps ([join $supply_wrong {, }])"
result [expr {[llength $unordered] == 0}] "buses in bit order from west to east ([join $unordered {, }])"

# Sinks of a net, looking through buffers
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [concat $found [sinks $out]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Scan chains, traced from each scan_in port
# Clock domains are told apart by the flops' clock nets, as before the tree.
set flops [lmap inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set seen [dict create]
set chains 0
set longest 0
set joins 0
set latches 0
set bad_ends {}
set broken {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> c]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  set last_clock ""
  while {1} {
    set next ""
    foreach iterm [sinks $net] {
      if {[string match *dbBTerm* $iterm]} continue
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    if {[string match DLL* [[$next getMaster] getName]]} {
      incr latches
      set net [[$next findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen [$next getName]]} {
      lappend broken "loop at [$next getName]"
      break
    }
    dict set seen [$next getName] $c
    set clock [gated_clock_source [[$next findITerm CLK] getNet]]
    if {$last_clock ne "" && $clock ne $last_clock} {
      incr joins
    }
    set last_clock $clock
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$length == 0} continue
  incr chains
  set longest [expr {max($longest, $length)}]
  set ends_at_port 0
  if {$net ne "NULL"} {
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$c\]"} {
        set ends_at_port 1
      }
    }
  }
  if {!$ends_at_port} {
    lappend broken "chain $c does not reach scan_out\[$c\]"
  }
  if {[string match *stage1* [$last getName]]} {
    lappend bad_ends "chain $c ends on [$last getName]"
  }
}
result [expr {$chains == $scan_chains}] "$chains scan chains ($scan_chains expected)"
result [expr {$longest <= $scan_chain_max && $longest > 0}] "longest chain $longest flops (at most $scan_chain_max)"
result [expr {[dict size $seen] == [llength $flops]}] "[dict size $seen] of [llength $flops] scan flops on a chain"
result [expr {$joins == $latches}] "$joins clock changes along the chains, $latches lockup latches"
result [expr {[llength $bad_ends] == 0 && [llength $broken] == 0}] "chain ends ([join [concat $bad_ends $broken] {; }])"

# Routing layers
set top_layer [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
      incr high_wires
    }
  }
}
result [expr {$max_routing_layer eq "M5" && $high_wires == 0}] \
  "routing layers $min_routing_layer to $max_routing_layer, $high_wires signal wires above M5"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
