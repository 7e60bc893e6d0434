# orewa_port views for the top: abstract LEF and the timing model of one corner
# Each corner is written in a session of its own, because a session with
# several corners loaded gives every model the slow clock-to-output.
source flow/common/open.tcl

set corner [env_list VIEW_CORNER]
set views [env_list VIEWS_DIR]

read_lef [env_list TECH_LEF]
foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
  read_lef $lef
}
foreach lib [env_list VIEW_LIBS] {
  read_liberty $lib
}
read_db [env_list PORT_DATABASE]

# The constraints leave out set_driving_cell, which would count the port
# driver into every arc of the model.
read_sdc [env_list VIEW_SDC]
set_wire_values
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views orewa_port.lef]
}
write_timing_model -library_name orewa_port_$corner -cell_name orewa_port [file join $views orewa_port_$corner.lib]
