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
piave_sync_compact,bench_cycles_per_sample,2
piave_sync_compact,cell_area_um2,498646
piave_sync_compact,core_area_um2,1.47235e+06
piave_sync_compact,die_area_um2,1.51503e+06
piave_sync_compact,excepted_endpoints,7472
piave_sync_compact,exceptions,16
piave_sync_compact,hold_slack_ns,0.074693
piave_sync_compact,max_delays_ns,9.4
piave_sync_compact,period_ns,9.434
piave_sync_compact,power_mw,11.2377
piave_sync_compact,setup_slack_ns,1.15168
piave_sync_compact,synth_cells,25790
piave_sync_compact,timed_endpoints,20877
piave_sync_compact,wire_length_um,981112
piave_sync_corrections,bench_cycles_per_sample,2
piave_sync_corrections,cell_area_um2,485795
piave_sync_corrections,core_area_um2,1.73755e+06
piave_sync_corrections,die_area_um2,1.78388e+06
piave_sync_corrections,excepted_endpoints,7486
piave_sync_corrections,exceptions,16
piave_sync_corrections,hold_slack_ns,0.072522
piave_sync_corrections,max_delays_ns,9.4
piave_sync_corrections,period_ns,9.434
piave_sync_corrections,power_mw,9.50053
piave_sync_corrections,setup_slack_ns,1.27871
piave_sync_corrections,synth_cells,26906
piave_sync_corrections,timed_endpoints,20837
piave_sync_corrections,wire_length_um,969140
piave_sync_fast,bench_cycles_per_sample,2
piave_sync_fast,cell_area_um2,501048
piave_sync_fast,core_area_um2,1.80727e+06
piave_sync_fast,die_area_um2,1.85452e+06
piave_sync_fast,excepted_endpoints,7472
piave_sync_fast,exceptions,16
piave_sync_fast,hold_slack_ns,0.072177
piave_sync_fast,max_delays_ns,8.3
piave_sync_fast,period_ns,8.333
piave_sync_fast,power_mw,12.7374
piave_sync_fast,setup_slack_ns,0.281366
piave_sync_fast,synth_cells,26262
piave_sync_fast,timed_endpoints,20877
piave_sync_fast,wire_length_um,1.05821e+06
piave_sync_field_timeout,bench_cycles_per_sample,2
piave_sync_field_timeout,cell_area_um2,486911
piave_sync_field_timeout,core_area_um2,1.80727e+06
piave_sync_field_timeout,die_area_um2,1.85452e+06
piave_sync_field_timeout,excepted_endpoints,7464
piave_sync_field_timeout,exceptions,16
piave_sync_field_timeout,hold_slack_ns,0.075396
piave_sync_field_timeout,max_delays_ns,9.4
piave_sync_field_timeout,period_ns,9.434
piave_sync_field_timeout,power_mw,11.2168
piave_sync_field_timeout,setup_slack_ns,1.29521
piave_sync_field_timeout,synth_cells,25794
piave_sync_field_timeout,timed_endpoints,20871
piave_sync_field_timeout,wire_length_um,1.05967e+06
piave_sync_low_power,bench_cycles_per_sample,2
piave_sync_low_power,cell_area_um2,482182
piave_sync_low_power,core_area_um2,1.80727e+06
piave_sync_low_power,die_area_um2,1.85452e+06
piave_sync_low_power,excepted_endpoints,7486
piave_sync_low_power,exceptions,16
piave_sync_low_power,hold_slack_ns,0.084725
piave_sync_low_power,max_delays_ns,9.4
piave_sync_low_power,period_ns,9.434
piave_sync_low_power,power_mw,9.46206
piave_sync_low_power,setup_slack_ns,1.09649
piave_sync_low_power,synth_cells,26948
piave_sync_low_power,timed_endpoints,20893
piave_sync_low_power,wire_length_um,1.00255e+06
piave_sync_spare_cells,bench_cycles_per_sample,2
piave_sync_spare_cells,cell_area_um2,497318
piave_sync_spare_cells,core_area_um2,1.80727e+06
piave_sync_spare_cells,die_area_um2,1.85452e+06
piave_sync_spare_cells,excepted_endpoints,7464
piave_sync_spare_cells,exceptions,16
piave_sync_spare_cells,hold_slack_ns,0.075433
piave_sync_spare_cells,max_delays_ns,9.4
piave_sync_spare_cells,period_ns,9.434
piave_sync_spare_cells,power_mw,11.22
piave_sync_spare_cells,setup_slack_ns,1.29521
piave_sync_spare_cells,synth_cells,25794
piave_sync_spare_cells,timed_endpoints,20871
piave_sync_spare_cells,wire_length_um,1.06952e+06
piave_sync_timeout_status,bench_cycles_per_sample,2
piave_sync_timeout_status,cell_area_um2,497318
piave_sync_timeout_status,core_area_um2,1.80727e+06
piave_sync_timeout_status,die_area_um2,1.85452e+06
piave_sync_timeout_status,excepted_endpoints,7472
piave_sync_timeout_status,exceptions,16
piave_sync_timeout_status,hold_slack_ns,0.07539
piave_sync_timeout_status,max_delays_ns,9.4
piave_sync_timeout_status,period_ns,9.434
piave_sync_timeout_status,power_mw,11.2289
piave_sync_timeout_status,setup_slack_ns,1.29518
piave_sync_timeout_status,synth_cells,25790
piave_sync_timeout_status,timed_endpoints,20877
piave_sync_timeout_status,wire_length_um,1.07091e+06
piave_sync_two_sram,bench_cycles_per_sample,2
piave_sync_two_sram,cell_area_um2,485659
piave_sync_two_sram,core_area_um2,1.73755e+06
piave_sync_two_sram,die_area_um2,1.78388e+06
piave_sync_two_sram,excepted_endpoints,7486
piave_sync_two_sram,exceptions,16
piave_sync_two_sram,hold_slack_ns,0.073042
piave_sync_two_sram,max_delays_ns,9.4
piave_sync_two_sram,period_ns,9.434
piave_sync_two_sram,power_mw,9.51442
piave_sync_two_sram,setup_slack_ns,1.25843
piave_sync_two_sram,synth_cells,26897
piave_sync_two_sram,timed_endpoints,20837
piave_sync_two_sram,wire_length_um,949714
