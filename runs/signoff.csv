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
pyrite_aci_eco,bench_cancellation_db,33.4
pyrite_aci_eco,bench_cells_per_clock,1
pyrite_aci_eco,bench_increase_db,0
pyrite_aci_eco,bench_latency_cycles,12
pyrite_aci_eco,cell_area_um2,2.33467e+06
pyrite_aci_eco,core_area_um2,6.0804e+06
pyrite_aci_eco,die_area_um2,6.3894e+06
pyrite_aci_eco,excepted_endpoints,16304
pyrite_aci_eco,exceptions,16
pyrite_aci_eco,hold_slack_ns,0.086597
pyrite_aci_eco,max_delays_ns,7.8
pyrite_aci_eco,period_ns,7.8125
pyrite_aci_eco,power_mw,57.7014
pyrite_aci_eco,setup_slack_ns,0.109423
pyrite_aci_eco,synth_cells,112673
pyrite_aci_eco,timed_endpoints,95361
pyrite_aci_eco,wire_length_um,8.96162e+06
pyrite_aci_eco2,bench_cancellation_db,32.2
pyrite_aci_eco2,bench_cells_per_clock,1
pyrite_aci_eco2,bench_increase_db,0
pyrite_aci_eco2,bench_latency_cycles,12
pyrite_aci_eco2,cell_area_um2,2.44347e+06
pyrite_aci_eco2,core_area_um2,6.0804e+06
pyrite_aci_eco2,die_area_um2,6.3894e+06
pyrite_aci_eco2,excepted_endpoints,17536
pyrite_aci_eco2,exceptions,26
pyrite_aci_eco2,hold_slack_ns,0.069218
pyrite_aci_eco2,max_delays_ns,7.8
pyrite_aci_eco2,multicycles,3
pyrite_aci_eco2,period_ns,7.8125
pyrite_aci_eco2,power_mw,58.4162
pyrite_aci_eco2,setup_slack_ns,0.025068
pyrite_aci_eco2,synth_cells,115545
pyrite_aci_eco2,timed_endpoints,95669
pyrite_aci_eco2,wire_length_um,9.64212e+06
pyrite_aci_eco3,bench_cancellation_db,32.2
pyrite_aci_eco3,bench_cells_per_clock,1
pyrite_aci_eco3,bench_increase_db,0
pyrite_aci_eco3,bench_latency_cycles,12
pyrite_aci_eco3,cell_area_um2,2.47849e+06
pyrite_aci_eco3,core_area_um2,6.0804e+06
pyrite_aci_eco3,die_area_um2,6.3894e+06
pyrite_aci_eco3,excepted_endpoints,18476
pyrite_aci_eco3,exceptions,30
pyrite_aci_eco3,hold_slack_ns,0.061552
pyrite_aci_eco3,max_delays_ns,7.8
pyrite_aci_eco3,multicycles,3
pyrite_aci_eco3,period_ns,7.8125
pyrite_aci_eco3,power_mw,58.5363
pyrite_aci_eco3,setup_slack_ns,0.028738
pyrite_aci_eco3,synth_cells,115763
pyrite_aci_eco3,timed_endpoints,95709
pyrite_aci_eco3,wire_length_um,9.89058e+06
pyrite_aci_eco4,bench_cancellation_db,32.2
pyrite_aci_eco4,bench_cells_per_clock,1
pyrite_aci_eco4,bench_increase_db,0
pyrite_aci_eco4,bench_latency_cycles,12
pyrite_aci_eco4,cell_area_um2,2.52766e+06
pyrite_aci_eco4,core_area_um2,6.0804e+06
pyrite_aci_eco4,die_area_um2,6.3894e+06
pyrite_aci_eco4,excepted_endpoints,19006
pyrite_aci_eco4,exceptions,46
pyrite_aci_eco4,hold_slack_ns,0.060402
pyrite_aci_eco4,max_delays_ns,7.8
pyrite_aci_eco4,multicycles,3
pyrite_aci_eco4,period_ns,7.8125
pyrite_aci_eco4,power_mw,58.9053
pyrite_aci_eco4,setup_slack_ns,0.042291
pyrite_aci_eco4,synth_cells,119111
pyrite_aci_eco4,timed_endpoints,96709
pyrite_aci_eco4,wire_length_um,1.0141e+07
pyrite_aci_eco5,bench_cancellation_db,32.2
pyrite_aci_eco5,bench_cells_per_clock,1
pyrite_aci_eco5,bench_increase_db,0
pyrite_aci_eco5,bench_latency_cycles,12
pyrite_aci_eco5,cell_area_um2,2.56128e+06
pyrite_aci_eco5,core_area_um2,6.0804e+06
pyrite_aci_eco5,die_area_um2,6.3894e+06
pyrite_aci_eco5,excepted_endpoints,19138
pyrite_aci_eco5,exceptions,50
pyrite_aci_eco5,hold_slack_ns,0.056174
pyrite_aci_eco5,max_delays_ns,7.8
pyrite_aci_eco5,multicycles,3
pyrite_aci_eco5,period_ns,7.8125
pyrite_aci_eco5,power_mw,58.961
pyrite_aci_eco5,setup_slack_ns,0.041237
pyrite_aci_eco5,synth_cells,120867
pyrite_aci_eco5,timed_endpoints,96930
pyrite_aci_eco5,wire_length_um,1.03585e+07
