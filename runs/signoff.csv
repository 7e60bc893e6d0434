name,figure,value
orewa_port,bench_egress_gbps,104.7
orewa_port,cell_area_um2,2259.94
orewa_port,core_area_um2,4668.81
orewa_port,die_area_um2,4985.95
orewa_port,excepted_endpoints,98
orewa_port,exceptions,10
orewa_port,hold_slack_ns,0.008373
orewa_port,max_delays_ns,0.8889
orewa_port,period_ns,0.8889
orewa_port,power_mw,22.6021
orewa_port,setup_slack_ns,0.13541
orewa_port,synth_cells,10780
orewa_port,timed_endpoints,17360
orewa_port,wire_length_um,78191.3
