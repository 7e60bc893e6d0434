# Pictures of the placed top from its DEF: the cells and macros, and the
# congestion of a global route on the same layers

source flow/xc/settings.tcl
foreach lef $::env(XC_LEFS) {
  read_lef $lef
}
read_def $::env(XC_DEF)
set images $::env(XC_IMAGE_DIR)

set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 2400 {*}$plain [file join $images 6_placed.png]

# The layout tool draws no pictures, so the congestion map comes from this
# tool's own global route of the placed DEF. The clock nets have no tree yet
# and are left out, as in the layout flow's own global route.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
global_route -allow_congestion -verbose -skip_large_fanout_nets $route_skip_fanout -congestion_iterations 10
save_image -width 2400 {*}$plain -display_option {{Heat Maps/Routing Congestion} true} \
  [file join $images 6_placed_congestion.png]
