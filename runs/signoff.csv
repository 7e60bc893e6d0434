name,figure,value
orewa_port,bench_egress_gbps,104.74
orewa_port,cell_area_um2,1944.39
orewa_port,core_area_um2,4136.78
orewa_port,die_area_um2,4435.27
orewa_port,excepted_endpoints,114
orewa_port,exceptions,10
orewa_port,hold_slack_ns,0.00968
orewa_port,max_delays_ns,0.8889
orewa_port,period_ns,0.8889
orewa_port,power_mw,19.9772
orewa_port,setup_slack_ns,0.163114
orewa_port,synth_cells,8379
orewa_port,timed_endpoints,16206
orewa_port,wire_length_um,67734.6
orewa_xc,bench_egress_gbps,104.74
orewa_xc,cell_area_um2,8305.72
orewa_xc,core_area_um2,90219.2
orewa_xc,die_area_um2,93138.4
orewa_xc,excepted_endpoints,80
orewa_xc,exceptions,10
orewa_xc,hold_slack_ns,0.011487
orewa_xc,max_delays_ns,2.1102
orewa_xc,period_ns,0.8889
orewa_xc,power_mw,224.888
orewa_xc,setup_slack_ns,0.164756
orewa_xc,synth_cells,41160
orewa_xc,timed_endpoints,61590
orewa_xc,wire_length_um,1.14525e+06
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
