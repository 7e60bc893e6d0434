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
  source [env_list PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer M5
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
