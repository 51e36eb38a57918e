name,figure,value
munnar_chip,bench_pixels_per_kcycle,1000
munnar_chip,bench_result_latency_cycles,4191
munnar_chip,bench_step_latency_cycles,5
munnar_chip,cell_area_um2,526316
munnar_chip,core_area_um2,3.48756e+06
munnar_chip,die_area_um2,6.9169e+06
munnar_chip,excepted_endpoints,1564
munnar_chip,exceptions,12
munnar_chip,hold_slack_ns,0.103246
munnar_chip,max_delays_ns,30
munnar_chip,period_ns,10
munnar_chip,setup_slack_ns,1.534
munnar_chip,synth_cells,22924
munnar_chip,timed_endpoints,32662
munnar_chip,wire_length_um,1.57172e+06
munnar_chip_115,bench_pixels_per_kcycle,1000
munnar_chip_115,bench_result_latency_cycles,4191
munnar_chip_115,bench_step_latency_cycles,5
munnar_chip_115,cell_area_um2,526316
munnar_chip_115,core_area_um2,3.48756e+06
munnar_chip_115,die_area_um2,6.9169e+06
munnar_chip_115,excepted_endpoints,1752
munnar_chip_115,exceptions,13
munnar_chip_115,hold_slack_ns,0.103246
munnar_chip_115,max_delays_ns,56.088
munnar_chip_115,period_ns,8.696
munnar_chip_115,setup_slack_ns,0.230003
munnar_chip_115,synth_cells,22924
munnar_chip_115,timed_endpoints,32662
munnar_chip_115,wire_length_um,1.57172e+06
munnar_chip_eco1,bench_pixels_per_kcycle,1000
munnar_chip_eco1,bench_result_latency_cycles,4191
munnar_chip_eco1,bench_step_latency_cycles,5
munnar_chip_eco1,cell_area_um2,508188
munnar_chip_eco1,core_area_um2,3.48756e+06
munnar_chip_eco1,die_area_um2,6.9169e+06
munnar_chip_eco1,excepted_endpoints,2004
munnar_chip_eco1,exceptions,13
munnar_chip_eco1,hold_slack_ns,0.055272
munnar_chip_eco1,max_delays_ns,30
munnar_chip_eco1,period_ns,10
munnar_chip_eco1,setup_slack_ns,1.37097
munnar_chip_eco1,synth_cells,22629
munnar_chip_eco1,timed_endpoints,32594
munnar_chip_eco1,wire_length_um,1.51592e+06
munnar_chip_eco2,bench_pixels_per_kcycle,1000
munnar_chip_eco2,bench_result_latency_cycles,4191
munnar_chip_eco2,bench_step_latency_cycles,5
munnar_chip_eco2,cell_area_um2,529874
munnar_chip_eco2,core_area_um2,3.48756e+06
munnar_chip_eco2,die_area_um2,6.9169e+06
munnar_chip_eco2,excepted_endpoints,1906
munnar_chip_eco2,exceptions,13
munnar_chip_eco2,hold_slack_ns,0.103701
munnar_chip_eco2,max_delays_ns,30
munnar_chip_eco2,period_ns,10
munnar_chip_eco2,setup_slack_ns,1.54184
munnar_chip_eco2,synth_cells,22592
munnar_chip_eco2,timed_endpoints,32605
munnar_chip_eco2,wire_length_um,1.53328e+06
