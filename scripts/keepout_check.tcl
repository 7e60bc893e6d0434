# Holds a top DEF to the northeast keep-out: no cell, and no wire, via or pin on M1 to M5
# Inputs from the environment: CHECK_DEF, CHECK_LEFS.

read_lef [lindex $::env(CHECK_LEFS) 0]
foreach lef [lrange $::env(CHECK_LEFS) 1 end] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Keep-out square
# The size is the requirements' own, not the floorplan setting, so that a
# wrong setting in the flow is caught here.
set side_um 60.0
set die [$block getDieArea]
set keep_x0 [expr {[$die xMax] - round($side_um * $dbu)}]
set keep_y0 [expr {[$die yMax] - round($side_um * $dbu)}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]
puts [format "keep-out  x %.3f to %.3f um, y %.3f to %.3f um" \
  [expr {double($keep_x0) / $dbu}] [expr {double($keep_x1) / $dbu}] \
  [expr {double($keep_y0) / $dbu}] [expr {double($keep_y1) / $dbu}]]

# A shape counts when it overlaps the square by some area; one that only
# touches an edge does not.
proc inside {x0 y0 x1 y1} {
  global keep_x0 keep_y0 keep_x1 keep_y1
  expr {$x1 > $keep_x0 && $x0 < $keep_x1 && $y1 > $keep_y0 && $y0 < $keep_y1}
}

proc box_inside {box} {
  inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set low_layers {M1 M2 M3 M4 M5}

proc low_layer {layer} {
  global low_layers
  expr {$layer ne "NULL" && [lsearch -exact $low_layers [$layer getName]] >= 0}
}

# A via counts when one of its metal layers is M1 to M5
proc low_via {via} {
  if {$via eq "NULL"} {
    return 0
  }
  expr {[low_layer [$via getBottomLayer]] || [low_layer [$via getTopLayer]]}
}

proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    if {[catch {$shape getBlockVia} via]} {
      set via [$shape getVia]
    }
  }
  return $via
}

proc result {count what examples} {
  global failures
  if {$count == 0} {
    puts "PASS  $what: none in the keep-out"
  } else {
    puts "FAIL  $what: $count in the keep-out ([join [lrange $examples 0 4] {, }])"
    incr failures
  }
}

# Cell instances, partitions included
set cells {}
foreach inst [$block getInsts] {
  if {[box_inside [$inst getBBox]]} {
    lappend cells "[$inst getName] ([[$inst getMaster] getName])"
  }
}
result [llength $cells] "cell instances" $cells

# Special wires and their vias
set special_wires {}
set special_vias {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![box_inside $sbox]} continue
      if {[$sbox isVia]} {
        if {[low_via [via_of $sbox]]} {
          lappend special_vias "[$net getName] [[via_of $sbox] getName]"
        }
      } elseif {[low_layer [$sbox getTechLayer]]} {
        lappend special_wires "[$net getName] [[$sbox getTechLayer] getName]"
      }
    }
  }
}
result [llength $special_wires] "special wires on M1 to M5" $special_wires
result [llength $special_vias] "special vias on M1 to M5" $special_vias

# Routed wires and their vias
# The wire is decoded path by path: a segment spans two points on one layer
# and is as wide as the layer's wire, and a via stands at the current point.
proc segment_inside {x0 y0 x1 y1 half} {
  inside [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
}

proc via_box_inside {via x y} {
  set box [$via getBBox]
  if {$box eq "NULL"} {
    return [inside $x $y $x $y]
  }
  inside [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
}

set wires {}
set vias {}
set crossing_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bbox [$wire getBBox]
  if {![box_inside $bbox]} continue
  incr crossing_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set point {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] && [low_layer $layer]} {
        set half [expr {[$layer getWidth] / 2 + ($op == $odb::dbWireDecoder_POINT_EXT ? abs([lindex [$decoder getPoint_ext] 2]) : 0)}]
        if {[segment_inside {*}$point {*}$next $half]} {
          lappend wires "[$net getName] [$layer getName]"
        }
      }
      set point $next
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[llength $point] && [low_via $via] && [via_box_inside $via {*}$point]} {
        lappend vias "[$net getName] [$via getName]"
      }
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] dx0 dy0 dx1 dy1
      lassign $point x y
      if {[llength $point] && [low_layer $layer]
          && [inside [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]} {
        lappend wires "[$net getName] [$layer getName] patch"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder
}
puts "routed nets whose wires reach the keep-out's box: $crossing_nets"
result [llength $wires] "routed wires on M1 to M5" $wires
result [llength $vias] "routed vias on M1 to M5" $vias

# Pins of the top and metal fill
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[box_inside $box] && [low_layer [$box getTechLayer]]} {
        lappend pins "[$bterm getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
result [llength $pins] "pin shapes on M1 to M5" $pins

set fills {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  if {[box_inside $box] && [low_layer [$fill getTechLayer]]} {
    lappend fills "fill on [[$fill getTechLayer] getName]"
  }
}
result [llength $fills] "metal fill on M1 to M5" $fills

puts [expr {$failures ? "KEEP-OUT CHECK FAILED ($failures)" : "KEEP-OUT CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
