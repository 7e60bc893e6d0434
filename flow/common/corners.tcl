# A stage's database at both corners, in both modes, on the built trees

proc open_stage_corners {stage} {
  read_lef [env_list TECH_LEF]
  foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib [env_list LIBS_SLOW] {
    read_liberty -corner slow $lib
  }
  foreach lib [env_list LIBS_FAST] {
    read_liberty -corner fast $lib
  }
  read_db [file join [env_list RESULTS_DIR] $stage.odb]
  set_wire_values

  set ::clock_tree_built 1
  read_sdc -mode func [env_list SDC_FUNC]
  read_sdc -mode shift [env_list SDC_SHIFT]
  define_scene shift_slow -mode shift -liberty [env_list LIBS_SLOW]
  define_scene shift_fast -mode shift -liberty [env_list LIBS_FAST]
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}
