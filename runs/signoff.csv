name,figure,value
piave_sync,bench_cycles_per_sample,2
piave_sync,cell_area_um2,485054
piave_sync,core_area_um2,1.80727e+06
piave_sync,die_area_um2,1.85452e+06
piave_sync,excepted_endpoints,7410
piave_sync,exceptions,16
piave_sync,hold_slack_ns,0.074337
piave_sync,max_delays_ns,9.4
piave_sync,period_ns,9.434
piave_sync,power_mw,11.2081
piave_sync,setup_slack_ns,1.29537
piave_sync,synth_cells,25664
piave_sync,timed_endpoints,20817
piave_sync,wire_length_um,1.0347e+06
