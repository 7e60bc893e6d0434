# Layout tool's own commands for the ECO script (eco/orewa_xc_eco.tcl)

# Routing layers of given nets, which the global and detailed routers and
# the repairs keep to; new buffers on such a net take them over
proc eco_keep_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
