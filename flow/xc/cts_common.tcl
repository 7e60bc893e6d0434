# Procs that the clock-tree steps share

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_of {name} {
  set at [string last / $name]
  [[ord::get_db_block] findInst [string range $name 0 [expr {$at - 1}]]] findITerm [string range $name [expr {$at + 1}] end]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [microns $x] [microns $y]
}

proc net_driver {net} {
  lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0
}

proc net_loads {net} {
  lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }
}

# The macro clock pin that a clock gate drives, or nothing for another gate
proc gated_macro {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [net_loads $net] {
    if {[string match fakeram7_* [[[$term getInst] getMaster] getName]]} {
      return $term
    }
  }
  return ""
}

# The cell that drives the net of a load pin
proc driver_of {iterm} {
  [net_driver [$iterm getNet]] getInst
}

# Clock arrival at a pin in one scene, midway between early and late
proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at $pin in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

# Buffer names stay unique across the steps
set buffer_count 0
proc add_buffer {cell load_pin location prefix} {
  global buffer_count
  incr buffer_count
  insert_buffer -buffer_cell $cell -load_pins [list $load_pin] -location $location \
    -buffer_name ${prefix}_$buffer_count -net_name ${prefix}_$buffer_count
  driver_of [iterm_of $load_pin]
}

# A spot beside a macro or partition when the one asked for is inside it
proc clear_spot {x y} {
  global blocked macro_halo_y
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1 && $x < $x1 + 1 && $y > $y0 - 1 && $y < $y1 + 1} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - 2 * $macro_halo_y : $y1 + 2 * $macro_halo_y}]
    }
  }
  list $x $y
}

# Registers of one clock alone, a sample of every nth. The registers of a
# divided clock count under clk_sys too, and the divider flops are the
# sources of div2 and div4, not sinks.
proc clock_registers {clock {every 1}} {
  set found {}
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {[lmap reached [get_property $pin clocks] { get_name $reached }] ne [list $clock]} continue
    if {[regexp {u_divider\.div[24]_flop} [get_full_name $inst]]} continue
    if {[incr count] % $every} continue
    lappend found [get_full_name $pin]
  }
  return $found
}

# Leaf buffers beside their sinks
# The tree builder puts each leaf buffer on the free site nearest the middle
# of its sinks. In the TSI channels the registers fill every site, so leaf
# buffers landed on the rows above the macros, up to 55 um from their sinks:
# their outputs switched in 26 ps while the register clock pins read 79 ps
# at TT. Each such buffer is moved onto the site nearest the middle of its
# sinks and held there while the legalizer makes room among the other
# cells. Targets are {inst x y}, in database units; returns the held cells.
proc hold_clock_cells {targets {what "leaf buffers"}} {
  set block [ord::get_db_block]
  # Row segments by their y, and the spans that fixed cells and hard
  # blockages take on each row
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [[$row getSite] getHeight]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set row_height [lindex [dict get $rows [lindex $row_ys 0]] 0 4]
  set taken [dict create]
  set take {{x0 y0 x1 y1} {
    upvar 1 taken taken row_ys row_ys row_height row_height
    set first [expr {max(0, [lsearch -sorted -integer -bisect $row_ys [expr {$y0 - $row_height}]])}]
    foreach y [lrange $row_ys $first end] {
      if {$y >= $y1} break
      if {$y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      apply $take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
      apply $take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    apply $take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set held {}
  set moved 0.0
  set grouped 0
  foreach target $targets {
    lassign $target inst x y
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    set x [expr {$x - $width / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    lassign [$inst getLocation] x_was y_was
    # The nearest row first, then the rows around it, each searched
    # outwards from the cell's own x
    set at [lsearch -sorted -integer -bisect $row_ys $y]
    set near [lrange $row_ys [expr {max(0, $at - 4)}] [expr {$at + 5}]]
    set order [lsort -integer -index 1 [lmap row_y $near { list $row_y [expr {abs($row_y - $y)}] }]]
    set spot {}
    foreach candidate $order {
      set row_y [lindex $candidate 0]
      foreach segment [dict get $rows $row_y] {
        lassign $segment sx0 sx1 site orient height
        if {[$master getHeight] != $height || $x + $width < $sx0 - 40 * $site || $x > $sx1 + 40 * $site} continue
        set base [expr {$sx0 + round(double($x - $sx0) / $site) * $site}]
        for {set step 0} {$step <= 40 && ![llength $spot]} {incr step} {
          foreach sign {1 -1} {
            set cx [expr {$base + $sign * $step * $site}]
            if {$cx < $sx0 || $cx + $width > $sx1} continue
            set free 1
            if {[dict exists $taken $row_y]} {
              foreach span [dict get $taken $row_y] {
                lassign $span t0 t1
                if {$cx < $t1 && $cx + $width > $t0} {
                  set free 0
                  break
                }
              }
            }
            if {$free} {
              set spot [list $cx $row_y $orient]
              break
            }
          }
        }
        if {[llength $spot]} break
      }
      if {[llength $spot]} break
    }
    if {![llength $spot]} continue
    lassign $spot cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    dict lappend taken $cy [list $cx [expr {$cx + $width}]]
    # A buffer placed in a TSI channel joins the channel's group, or each
    # later legalization moves it out again among the group's registers.
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL" || [$inst getGroup] ne "NULL"} continue
      foreach box [$region getBoundaries] {
        if {$cx >= [$box xMin] && $cx + $width <= [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
          $group addInst $inst
          incr grouped
          break
        }
      }
    }
    set moved [expr {$moved + abs($cx - $x_was) + abs($cy - $y_was)}]
    lappend held $inst
  }
  puts [format "cts: %d of %d %s moved beside their sinks, by %.1f um on average, %d into a channel's group" \
    [llength $held] [llength $targets] $what [expr {[llength $held] ? [microns $moved] / [llength $held] : 0}] $grouped]
  return $held
}

# Leaf buffers more than 10 um from the middle of their sinks, as
# {inst x y} targets in database units
proc far_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set loads [net_loads [[$inst findITerm Y] getNet]]
    if {![llength $loads]} continue
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [iterm_place $load] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lassign [iterm_place [$inst findITerm Y]] bx by
    if {hypot($cx - $bx, $cy - $by) > 10.0} {
      lappend targets [list $inst [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]]
    }
  }
  return $targets
}
