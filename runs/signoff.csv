name,figure,value
orewa_port,bench_egress_gbps,104.74
orewa_port,cell_area_um2,1966.1
orewa_port,core_area_um2,4176.44
orewa_port,die_area_um2,4476.79
orewa_port,excepted_endpoints,114
orewa_port,exceptions,10
orewa_port,hold_slack_ns,0.009852
orewa_port,max_delays_ns,0.8889
orewa_port,period_ns,0.8889
orewa_port,power_mw,20.127
orewa_port,setup_slack_ns,0.173245
orewa_port,synth_cells,8502
orewa_port,timed_endpoints,16242
orewa_port,wire_length_um,68879.3
orewa_xc,bench_egress_gbps,104.74
orewa_xc,cell_area_um2,8337.28
orewa_xc,core_area_um2,90219.2
orewa_xc,die_area_um2,93138.4
orewa_xc,excepted_endpoints,80
orewa_xc,exceptions,10
orewa_xc,hold_slack_ns,0.008442
orewa_xc,max_delays_ns,2.1102
orewa_xc,period_ns,0.8889
orewa_xc,power_mw,225.466
orewa_xc,setup_slack_ns,0.162835
orewa_xc,synth_cells,41229
orewa_xc,timed_endpoints,61638
orewa_xc,wire_length_um,1.15954e+06
orewa_xc_eco,bench_egress_gbps,104.74
orewa_xc_eco,cell_area_um2,8316.07
orewa_xc_eco,core_area_um2,90219.2
orewa_xc_eco,die_area_um2,93138.4
orewa_xc_eco,excepted_endpoints,80
orewa_xc_eco,exceptions,10
orewa_xc_eco,hold_slack_ns,0.011485
orewa_xc_eco,max_delays_ns,2.1102
orewa_xc_eco,period_ns,0.8889
orewa_xc_eco,power_mw,224.902
orewa_xc_eco,setup_slack_ns,0.164683
orewa_xc_eco,synth_cells,41219
orewa_xc_eco,timed_endpoints,61638
orewa_xc_eco,wire_length_um,1.14685e+06
