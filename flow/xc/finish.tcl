# orewa_xc finish: fill, final checks, the routed design and its parasitics
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
open_stage_corners 9_eco

set final_stage 10_final
source flow/common/finish.tcl
