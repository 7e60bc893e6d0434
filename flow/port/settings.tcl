# orewa_port flow settings, by stage

# Floorplan
set core_utilization 0.54
set core_aspect 2.0
set core_margin 1.08
set ring_macro fakeregfile_128x64
set ring_channel_min 14.0
set macro_halo 1.08

# Pins
set pin_slot 0.144
set pin_length 0.192

# Taps and grid
set tap_distance 25
set strap_pitch 5.4
set m5_strap_pitch 2.7

# Clock trees: register clock pin slew aim at the slow corner (ps)
set clock_sink_slew 70

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Scan
set scan_chains 8
set scan_chain_max 600

# Placement
set place_density 0.68
