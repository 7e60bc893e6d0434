name,figure,value
orewa_port,bench_egress_gbps,104.74
orewa_port,cell_area_um2,2030.13
orewa_port,core_area_um2,4283.25
orewa_port,die_area_um2,4587.45
orewa_port,excepted_endpoints,98
orewa_port,exceptions,10
orewa_port,hold_slack_ns,0.006228
orewa_port,max_delays_ns,0.8889
orewa_port,period_ns,0.8889
orewa_port,power_mw,22.3889
orewa_port,setup_slack_ns,0.184602
orewa_port,synth_cells,9528
orewa_port,timed_endpoints,15980
orewa_port,wire_length_um,73605.7
orewa_xc,bench_egress_gbps,104.74
orewa_xc,cell_area_um2,8441.62
orewa_xc,core_area_um2,90219.2
orewa_xc,die_area_um2,93138.4
orewa_xc,excepted_endpoints,80
orewa_xc,exceptions,10
orewa_xc,hold_slack_ns,0.007385
orewa_xc,max_delays_ns,2.1102
orewa_xc,period_ns,0.8889
orewa_xc,power_mw,240.516
orewa_xc,setup_slack_ns,0.153814
orewa_xc,synth_cells,41185
orewa_xc,timed_endpoints,61570
orewa_xc,wire_length_um,1.16228e+06
