# orewa_port repair after placement: port buffers, slew and load, scan_en tree, setup
source flow/common/open.tcl
source flow/common/report.tcl
source flow/port/settings.tcl
open_stage 6_stitch

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# A buffer at each port that switches; the clocks get theirs from the tree
buffer_ports -inputs -outputs

# A port that already had a buffer from global placement keeps that one,
# which setup repair would otherwise remove (rx_rst_n lost its own so in
# the closing run), so every buffer on a port's net is held.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# scan_en is held by case analysis in both modes, so it is buffered here by name
repair_design -case_ports

repair_timing -setup -skip_pin_swap

clock_summary [file join [env_list RESULTS_DIR] 7_repair_timing.tsv]
report_design_area

save_stage 7_repair
