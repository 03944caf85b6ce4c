name,figure,value
hamburg_acq,bench_lag_cycles,1950
hamburg_acq,bench_lost_samples,0
hamburg_acq,bench_queue_peak,8
hamburg_acq,cell_area_um2,1.62525e+06
hamburg_acq,core_area_um2,4.83746e+06
hamburg_acq,die_area_um2,4.93305e+06
hamburg_acq,excepted_endpoints,3250
hamburg_acq,exceptions,19
hamburg_acq,hold_slack_ns,0.108252
hamburg_acq,max_delays_ns,3.5
hamburg_acq,period_ns,7.142
hamburg_acq,power_mw,133.657
hamburg_acq,setup_slack_ns,0.071527
hamburg_acq,synth_cells,84967
hamburg_acq,timed_endpoints,49360
hamburg_acq,wire_length_um,4.90064e+06
hamburg_acq_eco1,bench_lag_cycles,1950
hamburg_acq_eco1,bench_lost_samples,0
hamburg_acq_eco1,bench_queue_peak,8
hamburg_acq_eco1,cell_area_um2,1.65218e+06
hamburg_acq_eco1,core_area_um2,4.83746e+06
hamburg_acq_eco1,die_area_um2,4.93305e+06
hamburg_acq_eco1,excepted_endpoints,3260
hamburg_acq_eco1,exceptions,19
hamburg_acq_eco1,hold_slack_ns,0.059085
hamburg_acq_eco1,max_delays_ns,3.5
hamburg_acq_eco1,period_ns,7.142
hamburg_acq_eco1,power_mw,158.371
hamburg_acq_eco1,setup_slack_ns,0.057476
hamburg_acq_eco1,synth_cells,91987
hamburg_acq_eco1,timed_endpoints,49283
hamburg_acq_eco1,wire_length_um,5.09485e+06
