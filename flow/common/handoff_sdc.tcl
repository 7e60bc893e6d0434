# Hand-off constraints of one mode, resolved on the final layout
source flow/common/handoff_session.tcl

open_final_corner

# The port budgets count from the mean clock arrival at the registers, which
# the sign-off helper finds once the trees are built and the parasitics
# read. write_sdc then names the register that it chose as each budget's
# reference pin, so that the written file needs no helper.
set ::clock_tree_built 1
read_sdc [env_list HANDOFF_SDC]
set_propagated_clock [all_clocks]
if {[info exists ::env(HANDOFF_OUT)]} {
  write_sdc -digits 4 $::env(HANDOFF_OUT)
}

set figures [open [env_list HANDOFF_FIGURES] w]
puts $figures [join [slack_figures] "\n"]
close $figures
