# orewa_port finish: fill, final checks, the routed design and its parasitics
source flow/common/open.tcl
source flow/common/report.tcl
source flow/common/corners.tcl
open_stage_corners 11_eco

set final_stage 12_final
source flow/common/finish.tcl
