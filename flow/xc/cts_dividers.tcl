# Divider flops, their inverters and the clock muxes: the div2 and div4 sources

# SLVT divider path
# The flop, the inverter behind it and the mux took 140 ps of the div2
# budget in RVT at the slow corner. Their strongest SLVT twins take about
# half. The shift leg's delay cell is chosen again once the trees stand.
set db [ord::get_db]
set divider_flop_cell SDFHx4_ASAP7_75t_SL
set divider_inverter_cell INVx3_ASAP7_75t_SL
set divider_mux_cell AO22x2_ASAP7_75t_SL

proc mux_of {clock} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_clocking.*${clock}_mux" [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "cts: no clock mux for $clock"
}

proc inst_by_pattern {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "cts: no cell matches $pattern"
}

set divider_paths {}
foreach clock {div2 div4} {
  set flop [inst_by_pattern "u_divider\\.${clock}_flop"]
  set mux [mux_of $clock]
  set delay [inst_by_pattern "u_${clock}_delay"]
  foreach cell [list $flop $mux $delay] {
    $cell setDoNotTouch 0
  }
  $flop swapMaster [$db findMaster $divider_flop_cell]
  foreach load [net_loads [[$flop findITerm QN] getNet]] {
    set cell [$load getInst]
    if {[string match INV* [[$cell getMaster] getName]]} {
      $cell setDoNotTouch 0
      $cell swapMaster [$db findMaster $divider_inverter_cell]
      $cell setDoNotTouch 1
    }
  }
  $mux swapMaster [$db findMaster $divider_mux_cell]
  foreach cell [list $flop $mux $delay] {
    $cell setDoNotTouch 1
  }
  lappend divider_paths $clock $flop $mux $delay
}

# Each mux is a weak AO22 cell whose delay grows fast with its load, so it
# drives one strong buffer, and the tree and the partition and map chains
# hang behind that.
proc root_buffer {net cell} {
  global buffer_count
  set loads [lmap term [net_loads $net] { iterm_name $term }]
  incr buffer_count
  unset_dont_use $cell
  insert_buffer -buffer_cell $cell -load_pins $loads -location [iterm_place [net_driver $net]] \
    -buffer_name clock_mux_root_$buffer_count -net_name clock_mux_root_$buffer_count
  [[driver_of [iterm_of [lindex $loads 0]]] findITerm Y] getNet
}
set div2_net [root_buffer [[[mux_of div2] findITerm Y] getNet] BUFx24_ASAP7_75t_SL]
set div4_net [root_buffer [[[mux_of div4] findITerm Y] getNet] BUFx16f_ASAP7_75t_SL]
