# Capacity and usage per gcell and layer from the top's global routes
source flow/xc/settings.tcl

set out $::env(CONGESTION_OUT)
read_db $::env(CONGESTION_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc microns {value} {
  format %.3f [expr {$value * $::microns_per_dbu}]
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# The router keeps its last capacity and usage in the gcell grid. Stop on
# a missing grid or one without capacity, which would draw an empty map.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion: $::env(CONGESTION_DB) has no gcell grid, so it holds no global routes"
}
set grid_x [lmap x [$grid getGridX] {microns $x}]
set grid_y [lmap y [$grid getGridY] {microns $y}]

# Signal layers
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    lappend layers $layer
  }
}

# Capacity and usage
set table [open [file join $out congestion.tsv] w]
puts $table "layer\tx\ty\tcapacity\tusage"
foreach layer $layers {
  set name [$layer getName]
  set total_capacity 0
  set column 0
  foreach x $grid_x {
    set row 0
    foreach y $grid_y {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      puts $table "$name\t$x\t$y\t[format %g $capacity]\t[format %g $usage]"
      set total_capacity [expr {$total_capacity + $capacity}]
      incr row
    }
    incr column
  }
  if {$total_capacity == 0} {
    close $table
    error "congestion: $name has no capacity in the gcell grid, so the database holds no global routes"
  }
}
close $table

# Outlines: die, partitions, macros and blockages
set outlines [open [file join $out outlines.tsv] w]
puts $outlines "kind\tname\txmin\tymin\txmax\tymax"
puts $outlines "die\t[$block getName]\t[join [box_microns [$block getDieArea]] \t]"
set partitions {}
set tsi_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  puts $outlines "$master\t[$inst getName]\t[join [box_microns [$inst getBBox]] \t]"
  if {$master eq "orewa_port"} {
    lappend partitions [$inst getBBox]
  } elseif {$master eq "fakeram7_256x256"} {
    lappend tsi_macros [$inst getBBox]
  }
}
if {[llength $partitions] == 0 || [llength $tsi_macros] == 0} {
  close $outlines
  error "congestion: found [llength $partitions] partitions and [llength $tsi_macros] TSI macros"
}

foreach blockage [$block getBlockages] {
  puts $outlines "blockage\t[$blockage getId]\t[join [box_microns [$blockage getBBox]] \t]"
}

# Supply straps and the macros' supply pins on the signal layers
# Their tracks count as used in the grid, so the figures keep the gcells
# under them apart from those that signal wires fill.
set layer_names [lmap layer $layers {$layer getName}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $layer_names} {
        continue
      }
      puts $outlines "supply\t[[$box getTechLayer] getName]\t[join [box_microns $box] \t]"
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        puts $outlines "supply\t[$layer getName]\t[join [box_microns $rect] \t]"
      }
    }
  }
}

# Regions: the TSI row, the partitions, and the band between them
proc bounds {boxes} {
  set xmin [lmap box $boxes {$box xMin}]
  set ymin [lmap box $boxes {$box yMin}]
  set xmax [lmap box $boxes {$box xMax}]
  set ymax [lmap box $boxes {$box yMax}]
  list [tcl::mathfunc::min {*}$xmin] [tcl::mathfunc::min {*}$ymin] \
    [tcl::mathfunc::max {*}$xmax] [tcl::mathfunc::max {*}$ymax]
}

lassign [bounds $tsi_macros] tsi_xmin tsi_ymin tsi_xmax tsi_ymax
lassign [bounds $partitions] port_xmin port_ymin port_xmax port_ymax
set band [list [expr {min($tsi_xmin, $port_xmin)}] $port_ymax [expr {max($tsi_xmax, $port_xmax)}] $tsi_ymin]
foreach {name box} [list tsi_row [bounds $tsi_macros] band $band partitions [bounds $partitions]] {
  puts $outlines "region\t$name\t[join [lmap value $box {microns $value}] \t]"
}
close $outlines

puts "congestion: [llength $grid_x] x [llength $grid_y] gcells on $layer_names"
