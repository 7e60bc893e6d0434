# orewa_xc views for the chip: abstract LEF and the timing model of one corner
source flow/common/open.tcl

set corner [env_list VIEW_CORNER]
set views [env_list VIEWS_DIR]
set results [env_list RESULTS_DIR]

read_lef [env_list TECH_LEF]
foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [env_list VIEW_LIBS] {
  read_liberty $lib
}
read_db [file join $results 10_final.odb]
set_wire_values
read_spef [file join $results final.spef]
set ::clock_tree_built 1
read_sdc [env_list VIEW_SDC]
set_propagated_clock [all_clocks]

# Abstract
# Every layer in use is blocked over the whole die, but the keep-out at the
# northeast corner belongs to the chip below M6 (its fuse bank and process
# monitor), and the floorplan left it empty there. Each whole-die
# obstruction on a lower layer is therefore cut into two rectangles around
# the keep-out, which the floorplan's M1 obstruction gives.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_box [lmap edge {xMin yMin xMax yMax} {expr {[$die $edge] / double($micron)}}]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set keepout [lmap edge {xMin yMin xMax yMax} {expr {[$box $edge] / double($micron)}}]
    }
  }
  if {$keepout eq ""} {
    error "views: no keep-out obstruction at the northeast corner of the die"
  }
  lassign $die_box die_left die_bottom die_right die_top
  lassign $keepout keepout_left keepout_bottom
  set open_layers {M1 M2 M3 M4 M5 LVTN LVTP RVTN RVTP SLVTN SLVTP}
  set around_keepout [list \
    [format "%.3f %.3f %.3f %.3f" $die_left $die_bottom $die_right $keepout_bottom] \
    [format "%.3f %.3f %.3f %.3f" $die_left $keepout_bottom $keepout_left $die_top]]

  set lef_file [file join $views orewa_xc.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set in_obstruction 0
  set layer ""
  set cut 0
  foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && $layer in $open_layers
              && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent left bottom right top]
              && $left == $die_left && $bottom == $die_bottom && $right == $die_right && $top == $die_top} {
      foreach box $around_keepout {
        lappend kept "${indent}RECT  $box ;"
      }
      incr cut
      continue
    }
    lappend kept $line
  }
  if {!$cut} {
    error "views: the abstract has no whole-die obstruction to cut round the keep-out"
  }
  set out [open $lef_file w]
  puts -nonewline $out [join $kept "\n"]
  close $out
  puts "views: $cut obstructions cut round the keep-out $keepout"
}
write_timing_model -library_name orewa_xc_$corner -cell_name orewa_xc [file join $views orewa_xc_$corner.lib]
