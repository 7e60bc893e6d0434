# orewa_port taps and power grid
source flow/common/open.tcl
source flow/port/settings.tcl
open_stage 2_pins

# Taps, with rows cut round the ring macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails on the rows, M5 straps across them, and M6 straps as the
# supply pins that the top's grid lands on. The M5 straps stand twice as
# dense as the M6 pins: at 5.4 um the rails in the ring channel dropped
# 1.2% of VDD against the partition's 1% share.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Ring macros: their M4 supply bars meet the M5 straps
define_pdn_grid -name ring -voltage_domains CORE -macro -cells $ring_macro -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid ring -layers {M4 M5}

pdngen

save_stage 3_power
