# Clock gates: the div2 and div4 sources

# SLVT gates
# Every gate takes the same strong SLVT cell, so that the three gates of a
# partition match at every corner, and a macro's gate matches the divided
# clocks' gates. Those beside the partitions and the macros stay free until
# their chains stand.
set db [ord::get_db]
set gate_cell ICGx4DC_ASAP7_75t_SL

set clock_gates {}
set macro_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set chained [expr {[string match *g_port* [$inst getName]] || [gated_macro $inst] ne ""}]
    incr macro_gates [expr {[gated_macro $inst] ne ""}]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $gate_cell]
    $inst setDoNotTouch [expr {!$chained}]
    lappend clock_gates $inst
  }
}
if {[llength $clock_gates] != 24 || $macro_gates != 10} {
  error "cts: [llength $clock_gates] clock gates found, $macro_gates of them at macros, not 24 and 10"
}

proc gate_of {clock} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "u_clocking.*u_${clock}_gate" [$inst getName]] && ![string match *g_port* [$inst getName]]
        && [string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "cts: no clock gate for $clock"
}

# Each of the top's gates drives one strong buffer, and the tree and the
# map chains hang behind that.
proc root_buffer {net cell} {
  global buffer_count
  set loads [lmap term [net_loads $net] { iterm_name $term }]
  incr buffer_count
  unset_dont_use $cell
  insert_buffer -buffer_cell $cell -load_pins $loads -location [iterm_place [net_driver $net]] \
    -buffer_name clock_gate_root_$buffer_count -net_name clock_gate_root_$buffer_count
  [[driver_of [iterm_of [lindex $loads 0]]] findITerm Y] getNet
}
set div2_net [root_buffer [[[gate_of div2] findITerm GCLK] getNet] BUFx24_ASAP7_75t_SL]
set div4_net [root_buffer [[[gate_of div4] findITerm GCLK] getNet] BUFx16f_ASAP7_75t_SL]
