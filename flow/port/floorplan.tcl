# orewa_port floorplan: core, rows, tracks and the ring macros
source flow/common/open.tcl
source flow/port/settings.tcl

read_libraries
read_verilog [env_list NETLIST]
link_design [env_list DESIGN_TOP]
read_sdc [env_list SDC_FUNC]
set_wire_values

# Core size
# The flops become their scan twins after the floorplan, so the core is sized
# on the SDFH area of each DFFHQN, plus the macros, at the target utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2.0))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %d rows x %d sites (%.2f x %.2f um)" \
  $cell_area $macro_area $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source [env_list PLATFORM_DIR]/openRoad/make_tracks.tcl
align_tracks

# Ring macros
# The two ring halves stand flush with the south-west corner of the core, the
# west one mirrored, so that their pin edges face each other across a channel.
# The channel holds the ring's write and read registers and, below it, the
# rx_* pins, so it is as wide as their row of pins and never under 14 um of
# rows once the halos are taken off.
set ring [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ring_macro} continue
    set inst
  }]]
if {[llength $ring] != 2} {
  error "floorplan: expected two $ring_macro instances, found [llength $ring]"
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set rx_pins [llength [get_ports {rx_data[*] rx_slot[*] rx_frame rx_fail}]]
set channel [expr {max($ring_channel_min + 2 * $macro_halo, $rx_pins * $pin_slot + 2 * $pin_slot)}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
set macro_width [expr {double([[[lindex $ring 0] getMaster] getWidth]) / $dbu}]

set west [lindex $ring 0]
set east [lindex $ring 1]
place_macro -macro_name [$west getName] -location [list $core_x $core_y] -orientation MY
set east_x [expr {$core_x + ceil(($macro_width + $channel) / $site_width - 1e-6) * $site_width}]
place_macro -macro_name [$east getName] -location [list $east_x $core_y] -orientation R0
foreach inst $ring {
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: ring channel %.3f um between %s (MY) and %s (R0)" $channel [$west getName] [$east getName]]

save_stage 1_floorplan
