name,figure,value
teq_partition,bench_sample_cycles,44
teq_partition,bench_select_latency,14
teq_partition,cell_area_um2,333746
teq_partition,core_area_um2,1.02337e+06
teq_partition,die_area_um2,1.02786e+06
teq_partition,excepted_endpoints,0
teq_partition,exceptions,4
teq_partition,hold_slack_ns,0.129261
teq_partition,period_ns,8.695
teq_partition,power_mw,15.5533
teq_partition,setup_slack_ns,0.467621
teq_partition,synth_cells,16802
teq_partition,timed_endpoints,11802
teq_partition,wire_length_um,1.0596e+06
teq_top,bench_sample_cycles,44
teq_top,bench_select_latency,14
teq_top,cell_area_um2,541687
teq_top,core_area_um2,6.16783e+06
teq_top,die_area_um2,6.1861e+06
teq_top,excepted_endpoints,377
teq_top,exceptions,13
teq_top,hold_slack_ns,0.119559
teq_top,max_delays_ns,38.695
teq_top,period_ns,8.695
teq_top,power_mw,76.3222
teq_top,setup_slack_ns,0.977683
teq_top,synth_cells,23699
teq_top,timed_endpoints,22466
teq_top,wire_length_um,2.34818e+06
