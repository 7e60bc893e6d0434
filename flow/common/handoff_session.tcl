# A level's final layout at one corner, for its hand-off constraints
source flow/common/open.tcl

# One corner for each session, as sign-off times it: with two loaded, the
# divided clocks of the top take the slow latency up to their divider at
# the fast corner too.
proc open_final_corner {} {
  read_lef [env_list TECH_LEF]
  foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
    read_lef $lef
  }
  foreach lib [env_list HANDOFF_LIBS] {
    read_liberty $lib
  }
  read_def [env_list HANDOFF_DEF]
  read_spef [env_list HANDOFF_SPEF]
}

# Worst slacks and those of every port, in ps
# Two sessions that read the same layout and the same constraints give the
# same lines, so these serve to compare a written SDC with its source.
proc slack_figures {} {
  set lines {}
  foreach {check side} {setup -max hold -min} {
    lappend lines [format "worst %s %.3f" $check [worst_slack $side]]
    lappend lines [format "total %s %.3f" $check [total_negative_slack $side]]
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set setup [ps_figure [get_property $port slack_max]]
    set hold [ps_figure [get_property $port slack_min]]
    lappend lines "port $name $setup $hold"
  }
  return $lines
}

proc ps_figure {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return none
}
