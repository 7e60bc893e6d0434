# orewa_xc: partition clock pins within 10 ps on extracted wires
# The clock-tree step trims the head cell of each partition chain on
# global-route estimates. On extracted wires the three clock pins of a
# partition drift up to 14 ps apart (working build of 7a1fd1d, flat clock
# tree check at SS), against the 10 ps that the partition's inter-clock
# hold margin counts on. Here every cell that drives one partition pin
# alone (the chain from the pin back through its clock gate to the first net
# with other loads)
# may take another threshold voltage of the same cell, which keeps its
# footprint, its pins and its routes. Cell by cell, twice over, each takes
# the one that keeps the three pins closest at both corners without
# moving their mean at the slow corner. The ECO's repair runs after this.
# The caller has extracted parasitics for the timer.
source flow/xc/cts_common.tcl

set trim_pins {clk_sys clk_div2 clk_div4}
set trim_flavours {L R SL}

# Cells that drive only the chain of one pin, from the pin backwards
proc trim_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [net_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)\S*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} break
    lappend cells $inst
    set inputs [lmap term [$inst getITerms] { if {![$term isInputSignal]} continue; set term }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $cells
}

proc trim_cost {pins aim} {
  set cost 0.0
  foreach scene {slow fast} {
    set values [lmap pin $pins { arrival $pin $scene }]
    set cost [expr {max($cost, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  expr {$cost + 0.5 * abs([mean_arrival $pins slow] - $aim)}
}

proc trim_line {pins} {
  set line {}
  foreach scene {slow fast} {
    set values [lmap pin $pins { arrival $pin $scene }]
    lappend line [format "%s %s (spread %.1f)" $scene [join [lmap value $values { format %.1f $value }] /] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  join $line ", "
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "orewa_port"} continue
  set partition [$inst getName]
  set pins [lmap pin $trim_pins { format %s/%s $partition $pin }]
  set cells {}
  foreach pin $trim_pins {
    set cells [concat $cells [trim_chain [$inst findITerm $pin]]]
  }
  puts "eco: $partition clock pins clk_sys/div2/div4 before the trim at [trim_line $pins], [llength $cells] cells to trim"
  set aim [mean_arrival $pins slow]
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      # The clock cells are kept from the repairs; they are held again below.
      set touch [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      set was [[$cell getMaster] getName]
      regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $was -> stem flavour
      set best $was
      set best_cost [trim_cost $pins $aim]
      foreach other $trim_flavours {
        set master [$db findMaster $stem$other]
        if {$other eq $flavour || $master eq "NULL"} continue
        $cell swapMaster $master
        set trial [trim_cost $pins $aim]
        if {$trial < $best_cost - 0.05} {
          set best $stem$other
          set best_cost $trial
        }
      }
      $cell swapMaster [$db findMaster $best]
      $cell setDoNotTouch $touch
      if {$best ne $was} {
        incr swapped
      }
    }
  }
  puts "eco: $partition clock pins clk_sys/div2/div4 after the trim at [trim_line $pins]"
}
puts "eco: $swapped threshold swaps on the partitions' clock chains"
