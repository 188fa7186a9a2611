name,figure,value
teq_partition,bench_sample_cycles,44
teq_partition,bench_select_latency,14
teq_partition,cell_area_um2,337165
teq_partition,core_area_um2,1.02337e+06
teq_partition,die_area_um2,1.02786e+06
teq_partition,excepted_endpoints,0
teq_partition,exceptions,4
teq_partition,hold_slack_ns,0.134469
teq_partition,period_ns,8.695
teq_partition,power_mw,15.6344
teq_partition,setup_slack_ns,0.410192
teq_partition,synth_cells,16981
teq_partition,timed_endpoints,11832
teq_partition,wire_length_um,1.08603e+06
teq_partition_130,bench_sample_cycles,44
teq_partition_130,bench_select_latency,14
teq_partition_130,cell_area_um2,337165
teq_partition_130,core_area_um2,1.02337e+06
teq_partition_130,die_area_um2,1.02786e+06
teq_partition_130,excepted_endpoints,0
teq_partition_130,exceptions,4
teq_partition_130,hold_slack_ns,0.134469
teq_partition_130,period_ns,7.692
teq_partition_130,power_mw,17.5356
teq_partition_130,setup_slack_ns,0.284997
teq_partition_130,synth_cells,16981
teq_partition_130,timed_endpoints,11832
teq_partition_130,wire_length_um,1.08603e+06
teq_partition_c10,bench_sample_cycles,44
teq_partition_c10,bench_select_latency,14
teq_partition_c10,cell_area_um2,432266
teq_partition_c10,core_area_um2,1.36122e+06
teq_partition_c10,die_area_um2,1.36647e+06
teq_partition_c10,excepted_endpoints,0
teq_partition_c10,exceptions,4
teq_partition_c10,hold_slack_ns,0.121025
teq_partition_c10,period_ns,8.695
teq_partition_c10,power_mw,21.5722
teq_partition_c10,setup_slack_ns,0.356815
teq_partition_c10,synth_cells,21887
teq_partition_c10,timed_endpoints,14660
teq_partition_c10,wire_length_um,1.77313e+06
teq_partition_metal,bench_sample_cycles,44
teq_partition_metal,bench_select_latency,14
teq_partition_metal,cell_area_um2,337165
teq_partition_metal,core_area_um2,1.02337e+06
teq_partition_metal,die_area_um2,1.02786e+06
teq_partition_metal,excepted_endpoints,0
teq_partition_metal,exceptions,4
teq_partition_metal,hold_slack_ns,0.134469
teq_partition_metal,period_ns,8.695
teq_partition_metal,power_mw,15.6344
teq_partition_metal,setup_slack_ns,0.410192
teq_partition_metal,synth_cells,16981
teq_partition_metal,timed_endpoints,11832
teq_partition_metal,wire_length_um,1.08605e+06
teq_top,bench_sample_cycles,44
teq_top,bench_select_latency,14
teq_top,cell_area_um2,548112
teq_top,core_area_um2,6.16783e+06
teq_top,die_area_um2,6.1861e+06
teq_top,excepted_endpoints,345
teq_top,exceptions,14
teq_top,hold_slack_ns,0.121551
teq_top,max_delays_ns,45.595
teq_top,period_ns,8.695
teq_top,power_mw,77.163
teq_top,setup_slack_ns,1.51629
teq_top,synth_cells,23945
teq_top,timed_endpoints,22482
teq_top,wire_length_um,2.35731e+06
teq_top_130,bench_sample_cycles,44
teq_top_130,bench_select_latency,14
teq_top_130,cell_area_um2,548112
teq_top_130,core_area_um2,6.16783e+06
teq_top_130,die_area_um2,6.1861e+06
teq_top_130,excepted_endpoints,345
teq_top_130,exceptions,14
teq_top_130,hold_slack_ns,0.121551
teq_top_130,max_delays_ns,52.387
teq_top_130,period_ns,7.692
teq_top_130,power_mw,86.5246
teq_top_130,setup_slack_ns,0.513289
teq_top_130,synth_cells,23945
teq_top_130,timed_endpoints,22482
teq_top_130,wire_length_um,2.35731e+06
teq_top_c10,bench_sample_cycles,44
teq_top_c10,bench_select_latency,14
teq_top_c10,cell_area_um2,547584
teq_top_c10,core_area_um2,7.79625e+06
teq_top_c10,die_area_um2,7.8168e+06
teq_top_c10,excepted_endpoints,345
teq_top_c10,exceptions,14
teq_top_c10,hold_slack_ns,0.127133
teq_top_c10,max_delays_ns,45.595
teq_top_c10,period_ns,8.695
teq_top_c10,power_mw,102.664
teq_top_c10,setup_slack_ns,0.539413
teq_top_c10,synth_cells,23640
teq_top_c10,timed_endpoints,22482
teq_top_c10,wire_length_um,2.34344e+06
teq_top_metal,bench_sample_cycles,44
teq_top_metal,bench_select_latency,14
teq_top_metal,cell_area_um2,548112
teq_top_metal,core_area_um2,6.16783e+06
teq_top_metal,die_area_um2,6.1861e+06
teq_top_metal,excepted_endpoints,345
teq_top_metal,exceptions,14
teq_top_metal,hold_slack_ns,0.121551
teq_top_metal,max_delays_ns,45.595
teq_top_metal,period_ns,8.695
teq_top_metal,power_mw,77.163
teq_top_metal,setup_slack_ns,1.51629
teq_top_metal,synth_cells,23945
teq_top_metal,timed_endpoints,22482
teq_top_metal,wire_length_um,2.35733e+06
