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
