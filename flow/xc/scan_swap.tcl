# orewa_xc scan flops, swapped in on the power grid
source flow/common/open.tcl
open_stage 3_power

source flow/common/scan_swap.tcl

save_stage 3_scan
