name,figure,value
pyrite_aci,bench_cells_per_clock,1
pyrite_aci,bench_latency_cycles,12
pyrite_aci,cell_area_um2,2.26414e+06
pyrite_aci,core_area_um2,6.0804e+06
pyrite_aci,die_area_um2,6.3894e+06
pyrite_aci,excepted_endpoints,14570
pyrite_aci,exceptions,16
pyrite_aci,hold_slack_ns,0.009339
pyrite_aci,max_delays_ns,7.8
pyrite_aci,period_ns,7.8125
pyrite_aci,power_mw,61.8581
pyrite_aci,setup_slack_ns,0.203991
pyrite_aci,synth_cells,110233
pyrite_aci,timed_endpoints,90344
pyrite_aci,wire_length_um,7.68642e+06
