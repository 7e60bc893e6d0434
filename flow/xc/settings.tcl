# orewa_xc flow settings, by stage

# Floorplan
set die_sites 9074
set die_rows 704
set core_margin_rows 8
set partition_lift_rows 20
set partition_channel_max 10.8
set band_height 35.1
set keepout_size 60.0
set keepout_clearance 5.0
set tsi_channel_sites 320
set map_channel_sites 300
set macro_halo_x 1.08
set macro_halo_y 0.54
set divider_box_size {6.0 3.0}

# Taps and grid
set tap_distance 25
set strap_pitch 5.4
set top_strap_pitch 10.8

# Clock trees
# Register clock pin slew aim at the slow corner, and the lead of the top's
# clk_sys registers over its div2 registers, both in ps. The worst leaves
# of the div2 tree are wire-bound, and the kit has one set of wire values
# for every corner, so their slew is nearly the same at the typical corner
# as at the slow one (run W1: 71.7 ps at TT, 74.2 at SS): the aim is the
# typical corner's 60 ps limit less a margin for the estimates.
set clock_sink_slew 55
# With gated division the partitions' registers lie near the top's div2
# mean, so the top's clk_sys registers lead it by 40 ps only, which keeps
# them under 350 ps and within the skew limit of the partitions'. A lead of
# 30 left them 5.8 ps under the limit on extracted wires (run G1).
set clock_sys_lead 40

# Routing
set min_routing_layer M2
set max_routing_layer M7
# Nets with more loads than this are the clocks before their tree
set route_skip_fanout 1000

# Placement
set place_density 0.55
