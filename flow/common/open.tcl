# Libraries, design and constraints of one level for a flow stage

proc env_list {name} {
  if {![info exists ::env($name)]} {
    error "flow: $name is not set (run the flow through make)"
  }
  return $::env($name)
}

# Technology, cells and macros at the slow corner
proc read_libraries {} {
  read_lef [env_list TECH_LEF]
  foreach lef [env_list CELL_LEFS] {
    read_lef $lef
  }
  foreach lef [env_list MACRO_LEFS] {
    read_lef $lef
  }
  foreach lib [env_list LIBS_SLOW] {
    read_liberty $lib
  }
}

# Wire values of the kit, with the clock tree estimated on M5
proc set_wire_values {} {
  set rc_file [env_list PLATFORM_DIR]/setRC.tcl
  source $rc_file
  set_wire_rc -clock -layer M5
  set_cut_resistances $rc_file
}

# Cut resistances for extraction
# The technology LEF gives the cut layers no resistance, so extraction read
# every via as 0 ohm, and the routed slews, loads and hold came out a few
# per cent better than sign-off's. The kit's RC file gives each cut layer's
# resistance for the estimates, in kilo-ohm a cut; the same figures go on
# the technology's cut layers, which extraction reads.
proc set_cut_resistances {rc_file} {
  set tech [ord::get_db_tech]
  set in [open $rc_file]
  set lines [split [read $in] "\n"]
  close $in
  set count 0
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      set layer [$tech findLayer $cut]
      if {$layer eq "NULL"} {
        error "flow: cut layer $cut of $rc_file is not in the technology"
      }
      $layer setResistance [expr {$kohm * 1000.0}]
      incr count
    }
  }
  if {!$count} {
    error "flow: $rc_file gives no cut resistance"
  }
}

# The database that an earlier stage saved, with the functional constraints
proc open_stage {stage} {
  read_libraries
  read_db [file join [env_list RESULTS_DIR] $stage.odb]
  read_sdc [env_list SDC_FUNC]
  set_wire_values
  set_dont_use [env_list DONT_USE]
}

proc save_stage {stage} {
  write_db [file join [env_list RESULTS_DIR] $stage.odb]
}
