name,figure,value
mcb,bench_egress_mbps,2326
mcb,cell_area_um2,2.22894e+06
mcb,core_area_um2,5.63164e+06
mcb,die_area_um2,5.92857e+06
mcb,excepted_endpoints,17286
mcb,exceptions,22
mcb,hold_slack_ns,0.06364
mcb,max_delays_ns,52.692
mcb,period_ns,7.692
mcb,power_mw,80.0062
mcb,setup_slack_ns,0.237503
mcb,synth_cells,92576
mcb,timed_endpoints,104776
mcb,wire_length_um,8.41207e+06
mcb_eco,bench_egress_mbps,2326
mcb_eco,cell_area_um2,2.24283e+06
mcb_eco,core_area_um2,5.63164e+06
mcb_eco,die_area_um2,5.92857e+06
mcb_eco,excepted_endpoints,17290
mcb_eco,exceptions,22
mcb_eco,hold_slack_ns,0.02131
mcb_eco,max_delays_ns,52.692
mcb_eco,period_ns,7.692
mcb_eco,power_mw,84.0115
mcb_eco,setup_slack_ns,0.052741
mcb_eco,synth_cells,91944
mcb_eco,timed_endpoints,104778
mcb_eco,wire_length_um,8.86178e+06
