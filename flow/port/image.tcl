# orewa_port picture from the placed DEF, and a trial global route for congestion
source flow/port/settings.tcl
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 2000 [file join $::env(IMAGE_DIR) 8_placed.png]

# The layout tool draws no pictures, so this tool also routes the placed DEF
# on the partition's layers, before any clock tree, for the overflow report.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -allow_congestion -congestion_iterations 10 -verbose
