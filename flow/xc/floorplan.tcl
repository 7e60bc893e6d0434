# orewa_xc floorplan: die, partitions, TSI row, map banks, dividers, keep-out, taps
source flow/common/open.tcl
source flow/xc/settings.tcl

read_libraries
read_verilog [env_list NETLIST]
link_design [env_list DESIGN_TOP]
read_sdc [env_list SDC_FUNC]
set_wire_values

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc dbu {value} {
  ord::microns_to_dbu $value
}

# Instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Port of a partition or TSI instance: the last number in its name
proc port_number {inst} {
  if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
    error "floorplan: no port number in [$inst getName]"
  }
  return $number
}

# Die and core
# The core stays a few rows clear of the die edge for the pins.
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set edge [expr {$core_margin_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source [env_list PLATFORM_DIR]/openRoad/make_tracks.tcl

# Partitions along the south edge, port 0 at the west end
# The channels take what the core width leaves, up to a cap, and the two
# ends share the rest. The partitions stand a few rows above the core edge,
# where the buffers of their ingress and egress pins go.
set partitions [lsort -command {apply {{a b} {expr {[port_number $a] - [port_number $b]}}}} [instances_of orewa_port]]
if {[llength $partitions] != 4} {
  error "floorplan: expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
set core_width [expr {$die_width - 2 * $edge}]
set channel [snap [expr {min($partition_channel_max, ($core_width - 4 * $partition_width) / 3.0)}] $site_width]
set partition_margin [snap [expr {($die_width - 4 * $partition_width - 3 * $channel) / 2.0}] $site_width]
if {$channel < 0 || $partition_margin < $edge} {
  error "floorplan: four partitions of $partition_width um do not fit in a row"
}
set partition_y [expr {$edge + $partition_lift_rows * $row_height}]
# Each origin steps by 0.432 um, a common multiple of the site width and of
# the M3 and M5 pitches, so that the partition pins stay on the top's tracks.
set partition_grid 0.432
foreach inst $partitions {
  set x [expr {$partition_margin + [port_number $inst] * ($partition_width + $channel)}]
  set x [expr {floor($x / $partition_grid + 1e-6) * $partition_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set partition_top [expr {$partition_y + $partition_height}]
puts "floorplan: partitions $partition_width x $partition_height um, channels $channel um, ends $partition_margin um"

# TSI row above the band
# Each pair is I_p mirrored, with its pins on its east edge, then a channel
# for the div2 registers of both macros, then E_p upright with its pins on
# its west edge. The pairs are packed from the west with equal gaps, so that
# the row ends west of the keep-out.
set keepout_x [expr {$die_width - $keepout_size}]
set keepout_y [expr {$die_height - $keepout_size}]
set tsi_macros [instances_of fakeram7_256x256]
if {[llength $tsi_macros] != 8} {
  error "floorplan: expected eight TSI macros, found [llength $tsi_macros]"
}
set tsi_width [expr {[[[lindex $tsi_macros 0] getMaster] getWidth] / 1000.0}]
set tsi_channel [expr {$tsi_channel_sites * $site_width}]
set pair_width [expr {2 * $tsi_width + $tsi_channel}]
set row_west [expr {$edge + 4 * $site_width}]
set row_east_limit [expr {$keepout_x - $keepout_clearance}]
set pair_gap [expr {floor(($row_east_limit - $row_west - 4 * $pair_width) / 3.0 / $site_width) * $site_width}]
set tsi_y [snap [expr {$partition_top + $band_height}] $row_height]
foreach inst $tsi_macros {
  set name [$inst getName]
  set pair_x [expr {$row_west + [port_number $inst] * ($pair_width + $pair_gap)}]
  if {[regexp -nocase {ing} $name]} {
    place_macro -macro_name $name -location [list $pair_x $tsi_y] -orientation MY
  } elseif {[regexp -nocase {egr} $name]} {
    place_macro -macro_name $name -location [list [expr {$pair_x + $tsi_width + $tsi_channel}] $tsi_y] -orientation R0
  } else {
    error "floorplan: TSI macro $name is neither ingress nor egress"
  }
  $inst setPlacementStatus FIRM
}
set row_east [expr {$row_west + 4 * $pair_width + 3 * $pair_gap}]
puts [format "floorplan: TSI pairs %.2f um wide with gaps of %.2f um, from x %.2f to %.2f um at y %.2f um" \
  $pair_width $pair_gap $row_west $row_east $tsi_y]
if {$row_east > $keepout_x} {
  error "floorplan: the TSI row ends at $row_east um, inside the keep-out"
}

# Registers of each TSI pair in its channel
# The div2 registers that drive a TSI macro's pins, and those that capture its
# read data, are found through at most two gates from the macro pins and are
# held in the channel of their pair, so that each request and each read word
# makes its clk_sys period.
proc macro_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set front [list $net]
    for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
      set next {}
      foreach wire $front {
        foreach other [$wire getITerms] {
          set inst [$other getInst]
          if {$inst eq $macro || [[$inst getMaster] isBlock]} {
            continue
          }
          set upstream [expr {[$iterm isInputSignal] && [$other isOutputSignal]}]
          set downstream [expr {[$iterm isOutputSignal] && [$other isInputSignal]}]
          if {!$upstream && !$downstream} {
            continue
          }
          dict set found [$inst getName] $inst
          if {[[$inst getMaster] isSequential]} {
            continue
          }
          foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net eq "NULL" || [$pin getSigType] ne "SIGNAL"} {
              continue
            }
            if {($upstream && [$pin isInputSignal]) || ($downstream && [$pin isOutputSignal])} {
              lappend next $pin_net
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

set channel_owner [dict create]
foreach inst $tsi_macros {
  set p [port_number $inst]
  dict for {name cell} [macro_registers $inst] {
    if {[dict exists $channel_owner $name] && [lindex [dict get $channel_owner $name] 0] != $p} {
      dict set channel_owner $name [list -1 $cell]
    } elseif {![dict exists $channel_owner $name]} {
      dict set channel_owner $name [list $p $cell]
    }
  }
}
foreach p {0 1 2 3} {
  set pair_x [expr {$row_west + $p * ($pair_width + $pair_gap)}]
  set channel_box [list [expr {$pair_x + $tsi_width + $macro_halo_x}] $tsi_y \
    [expr {$pair_x + $tsi_width + $tsi_channel - $macro_halo_x}] [expr {$tsi_y + [[[lindex $tsi_macros 0] getMaster] getHeight] / 1000.0}]]
  set region [odb::dbRegion_create $block tsi_channel_$p]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $channel_box {dbu $value}]
  set group [odb::dbGroup_create $region tsi_channel_$p]
  set count 0
  dict for {name owner} $channel_owner {
    lassign $owner owner_port cell
    if {$owner_port == $p} {
      $group addInst $cell
      incr count
    }
  }
  puts "floorplan: $count cells held in the channel of TSI pair $p"
}

# Map banks in the band
# The two banks swap the active and shadow roles at every commit, so they
# are alike. They face each other across a channel for their registers,
# bank 0 mirrored on the west, just west of the middle of the band.
set map_macros [instances_of fakeram7_128x64]
if {[llength $map_macros] != 2} {
  error "floorplan: expected two map macros, found [llength $map_macros]"
}
set map_master [[lindex $map_macros 0] getMaster]
set map_width [expr {[$map_master getWidth] / 1000.0}]
set map_height [expr {[$map_master getHeight] / 1000.0}]
set map_channel [expr {$map_channel_sites * $site_width}]
set map_y [snap [expr {$partition_top + ($band_height - $map_height) / 2.0}] $row_height]
set band_middle [expr {$die_width / 2.0}]
set map_east [expr {$band_middle - 10.0}]
lassign $map_macros west_bank east_bank
place_macro -macro_name [$west_bank getName] -orientation MY \
  -location [list [snap [expr {$map_east - 2 * $map_width - $map_channel}] $site_width] $map_y]
place_macro -macro_name [$east_bank getName] -orientation R0 \
  -location [list [snap [expr {$map_east - $map_width}] $site_width] $map_y]
$west_bank setPlacementStatus FIRM
$east_bank setPlacementStatus FIRM

# Divider and the top's clock gates in the middle of the band
# The top's div2 and div4 trees start at these gates, so the divider and the
# gates are held in a small region from which the trees reach the TSI row
# and the band alike.
set divider_cells {}
foreach inst [$block getInsts] {
  if {[regexp {u_clocking.*(u_div[24]_gate|u_divider)} [$inst getName]] && ![string match *g_port* [$inst getName]] \
      && ![[$inst getMaster] isBlock]} {
    lappend divider_cells $inst
  }
}
if {[llength $divider_cells] == 0} {
  error "floorplan: no divider cells found"
}
lassign $divider_box_size box_width box_height
set band_y [expr {$partition_top + $band_height / 2.0}]
set divider_box [list [snap [expr {$band_middle - $box_width / 2.0}] $site_width] [snap [expr {$band_y - $box_height / 2.0}] $row_height] \
  [snap [expr {$band_middle + $box_width / 2.0}] $site_width] [snap [expr {$band_y + $box_height / 2.0}] $row_height]]
set divider_region [odb::dbRegion_create $block dividers]
$divider_region setRegionType INCLUSIVE
odb::dbBox_create $divider_region {*}[lmap value $divider_box {dbu $value}]
set divider_group [odb::dbGroup_create $divider_region dividers]
foreach inst $divider_cells {
  $divider_group addInst $inst
}

# Clock gates beside each partition's clock pins
# Each partition's three gates stand in a small region just north of its
# clock pins, so that the gate outputs are short and alike.
set gate_count 0
foreach partition $partitions {
  set gates {}
  set pin_x {}
  foreach pin {clk_sys clk_div2 clk_div4} {
    set iterm [$partition findITerm $pin]
    set net [$iterm getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
        lappend gates [$term getInst]
      }
    }
    set box [$iterm getBBox]
    lappend pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $gates] != 3} {
    error "floorplan: [$partition getName] has [llength $gates] clock gates on its pins, not 3"
  }
  set gate_x [expr {([tcl::mathop::+ {*}$pin_x]) / 3.0}]
  set gate_box [list [snap [expr {$gate_x - $box_width / 2.0}] $site_width] [snap [expr {$partition_top + 2 * $row_height}] $row_height] \
    [snap [expr {$gate_x + $box_width / 2.0}] $site_width] [snap [expr {$partition_top + 2 * $row_height + $box_height}] $row_height]]
  set gate_region [odb::dbRegion_create $block "[$partition getName]_gates"]
  $gate_region setRegionType INCLUSIVE
  odb::dbBox_create $gate_region {*}[lmap value $gate_box {dbu $value}]
  set gate_group [odb::dbGroup_create $gate_region "[$partition getName]_gates"]
  foreach gate $gates {
    $gate_group addInst $gate
  }
  incr gate_count 3
  puts "floorplan: [$partition getName] clock gates held in $gate_box"
}

# Every clock gate keeps its cell, because the three of a partition match
# one another and repair must not resize one of them.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "floorplan: [llength $divider_cells] divider cells held in $divider_box"

# Keep-out at the northeast corner
# No cells there, and no wires or grid below M6. The rows that reach into it
# are shortened, so that neither rails nor taps are laid there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keepout_y] || [$box xMax] <= [dbu $keepout_x]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([dbu $keepout_x] - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orientation HORIZONTAL $sites [$site getWidth]
}
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
set tech [ord::get_db_tech]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $keepout_x] [dbu $keepout_y] [dbu $die_width] [dbu $die_height]
}

# Rows and taps
# Rows stop a little short of every macro and partition.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 1_floorplan
write_def [file join [env_list RESULTS_DIR] 1_floorplan.def]
