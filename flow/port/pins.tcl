# orewa_port pins: ingress and egress on the south edge, the top's ports on the north
source flow/common/open.tcl
source flow/port/settings.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set tech [ord::get_db_tech]

# Port names in bit order
proc bits {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $a -> name_a bit_a
    regexp {^(.*?)(?:\[([0-9]+)\])?$} $b -> name_b bit_b
    if {$name_a ne $name_b} { return [string compare $name_a $name_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
  }}} $names
}

# Nearest track of a vertical layer at or right of x
proc track_at {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set step [lindex [$grid getGridPatternX 0] 2]
  set index [expr {int(ceil((round($x * $dbu) - $origin) / double($step)))}]
  expr {double($origin + $index * $step) / $dbu}
}

# A row of pins from x_start eastwards, one slot apart, taking the layers in turn
# Each pin is drawn at its layer's width. The M3 width table allows 0.018 um
# and then 0.09 um, so a wider pin on M3 would leave a width and a minimum
# area marker at its port once the port shapes are taken away.
proc pin_row {names layers x_start slot y} {
  global pin_length
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x $x_start
  set i 0
  foreach name $names {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    set at [track_at $layer $x]
    place_pin -pin_name $name -layer $layer -location [list $at $y] -pin_size [list $width $pin_length]
    set x [expr {$x + $slot}]
    incr i
  }
  return $x
}

# Ingress, south edge under the ring channel
# The ring's write registers sit in the channel between the two macros, so
# the rx pins are centred under it, in bit order, on M3 and M5 in turn.
set ring [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ring_macro} continue
  set inst
}]
set ring_boxes [lsort -real -index 0 [lmap inst $ring {
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}]]
set channel_x0 [lindex $ring_boxes 0 1]
set channel_x1 [lindex $ring_boxes 1 0]
set rx_names [concat [bits {rx_data[*]}] [bits {rx_slot[*]}] [bits rx_frame] [bits rx_fail]]
set rx_span [expr {[llength $rx_names] * $pin_slot}]
set rx_start [expr {($channel_x0 + $channel_x1 - $rx_span) / 2}]
set south_y [expr {$die_y0 + $pin_length / 2}]
pin_row $rx_names {M3 M5} $rx_start $pin_slot $south_y

# rx_clk and its reset next to the data, on M5
set rx_end [expr {$rx_start + $rx_span}]
pin_row [list rx_clk rx_rst_n] {M5} [expr {$rx_end + $pin_slot}] $pin_slot $south_y

# Egress, south edge under the gearbox
# The gearbox and its output registers fill the east part, so the tx pins
# end at the east end of the core, in bit order, on M3 and M5 in turn. Where
# the edge is short the slot narrows, down to two M5 tracks.
set tx_names [concat [bits {tx_data[*]}] [bits {tx_valid[*]}] [bits {tx_pair[*]}]]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set tx_room [expr {$core_x1 - $rx_end - 4 * $pin_slot}]
set tx_slot [expr {min($pin_slot, floor($tx_room / [llength $tx_names] / 0.012) * 0.012)}]
if {$tx_slot < 0.096} {
  error "pins: the south edge holds [llength $rx_names] rx and [llength $tx_names] tx pins only with a wider core"
}
set tx_start [expr {$core_x1 - $pin_slot - [llength $tx_names] * $tx_slot}]
pin_row $tx_names {M3 M5} $tx_start $tx_slot $south_y

# North edge, all on M5
# From west to east as the top's blocks stand above: the ingress word to the
# ingress TSI, the common controls, clocks and scan in the middle, and the
# egress word from the egress TSI.
set north_names [concat \
  [bits {ctl_slot[*]}] \
  [bits {ing_data[*]}] [bits {ing_valid[*]}] [bits ing_fail] [bits ing_port_fail] \
  [bits ctl_rst_n] [bits clk_sys] [bits clk_div2] [bits clk_div4] [bits ctl_commit] \
  [bits test_mode] [bits scan_en] [bits {scan_in[*]}] [bits {scan_out[*]}] \
  [bits cfg_valid] [bits cfg_write] [bits {cfg_addr[*]}] [bits {cfg_wdata[*]}] \
  [bits cfg_ack] [bits {cfg_rdata[*]}] \
  [bits {egr_slot[*]}] [bits {egr_valid[*]}] [bits egr_fail] [bits egr_written] [bits {egr_data[*]}]]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set north_slot [expr {($core_x1 - $core_x0) / ([llength $north_names] + 1)}]
set north_slot [expr {floor($north_slot / 0.048) * 0.048}]
if {$north_slot < 0.096} {
  error "pins: [llength $north_names] north pins need a wider core"
}
set north_y [expr {$die_y1 - $pin_length / 2}]
set north_start [expr {($core_x0 + $core_x1 - ([llength $north_names] - 1) * $north_slot) / 2}]
pin_row $north_names {M5} $north_start $north_slot $north_y

# Every port placed
set missing [lmap port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ne "NONE"} continue
  $port getName
}]
if {[llength $missing]} {
  error "pins: no place for [join $missing {, }]"
}

save_stage 2_pins
