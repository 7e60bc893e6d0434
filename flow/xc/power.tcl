# orewa_xc supply grid: rails and M5 and M6 straps over the top's own rows,
# M7 straps over everything, meeting the partitions' M6 straps
source flow/common/open.tcl
source flow/xc/settings.tcl
open_stage 2_pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard-cell area
define_pdn_grid -name top -pins {M7}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.64 -pitch $top_strap_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The stock via array between M6 and M7 puts its cuts closer than the V6
# spacing rule allows, so the cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# SRAMs: supply pins on M4, met by the M5 straps
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

# Partitions: supply pins are M6 straps, met by the M7 straps
define_pdn_grid -name partition -macro -cells {orewa_port} -halo {0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# The report is written only when a via fails, so an old one goes first
set failed_vias [file join [env_list RESULTS_DIR] 3_power_failed_vias.rpt]
file delete $failed_vias
pdngen -failed_via_report $failed_vias

save_stage 3_power
write_def [file join [env_list RESULTS_DIR] 3_power.def]
