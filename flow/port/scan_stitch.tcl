# orewa_port scan chains, stitched by location after global placement
source flow/common/open.tcl
source flow/common/scan_stitch.tcl
source flow/port/settings.tcl
open_stage 5_global_place

# Bands of four rows
proc scan_band {flops} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  expr {4 * [[$row getSite] getHeight]}
}

set domains [scan_domains $scan_chains $scan_chain_max]
set makers [clock_makers $domains]
set chains [scan_slices $domains $scan_chains $scan_chain_max]
set chains [keep_synchronizers $chains $scan_chain_max]
stitch_chains $chains $makers

global_connect

save_stage 6_stitch
