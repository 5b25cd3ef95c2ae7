name,figure,value
pyrite_aci,bench_cancellation_db,33.4
pyrite_aci,bench_cells_per_clock,1
pyrite_aci,bench_latency_cycles,12
pyrite_aci,cell_area_um2,2.31669e+06
pyrite_aci,core_area_um2,6.0804e+06
pyrite_aci,die_area_um2,6.3894e+06
pyrite_aci,excepted_endpoints,16072
pyrite_aci,exceptions,16
pyrite_aci,hold_slack_ns,0.060344
pyrite_aci,max_delays_ns,7.8
pyrite_aci,period_ns,7.8125
pyrite_aci,power_mw,56.736
pyrite_aci,setup_slack_ns,0.134328
pyrite_aci,synth_cells,112188
pyrite_aci,timed_endpoints,94670
pyrite_aci,wire_length_um,8.63496e+06
