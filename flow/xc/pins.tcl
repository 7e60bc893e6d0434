# orewa_xc pins: ingress and egress under their partition, the rest on the west edge
source flow/common/open.tcl
source flow/xc/settings.tcl
open_stage 1_floorplan

set block [ord::get_db_block]

# South edge
# Each rx_* and tx_* pin goes straight below the partition pin that it
# joins, on the same layer, so that its wire is one short vertical run.
set south_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rx|tx)_} $name]} {
    continue
  }
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "orewa_port"} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "pins: $name reaches no partition"
  }
  set partition_mpin [lindex [[$partition_pin getMTerm] getMPins] 0]
  set layer [[[lindex [$partition_mpin getGeometry] 0] getTechLayer] getName]
  set box [$partition_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr south_pins
}
puts "pins: $south_pins on the south edge"

# West edge
# clk_sys enters level with the middle of the band, where its trunk runs
# east to the dividers.
set band_bottom 0
set band_top 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "orewa_port"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } elseif {$master eq "fakeram7_256x256"} {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set clock_y [expr {($band_bottom + $band_top) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name clk_sys -layer M6 -location [list 0 $clock_y] -force_to_die_boundary

set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend west_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
puts "pins: [expr {[llength $west_pins] + 1}] on the west edge"

save_stage 2_pins
write_def [file join [env_list RESULTS_DIR] 2_pins.def]
