name,figure,value
teq_partition,bench_sample_cycles,44
teq_partition,bench_select_latency,14
teq_partition,cell_area_um2,335940
teq_partition,core_area_um2,1.02337e+06
teq_partition,die_area_um2,1.02786e+06
teq_partition,excepted_endpoints,0
teq_partition,exceptions,4
teq_partition,hold_slack_ns,0.131842
teq_partition,period_ns,8.695
teq_partition,power_mw,15.5501
teq_partition,setup_slack_ns,0.504274
teq_partition,synth_cells,16802
teq_partition,timed_endpoints,11802
teq_partition,wire_length_um,1.07924e+06
teq_top,bench_sample_cycles,44
teq_top,bench_select_latency,14
teq_top,cell_area_um2,543944
teq_top,core_area_um2,6.16783e+06
teq_top,die_area_um2,6.1861e+06
teq_top,excepted_endpoints,377
teq_top,exceptions,13
teq_top,hold_slack_ns,0.12545
teq_top,max_delays_ns,38.695
teq_top,period_ns,8.695
teq_top,power_mw,76.5913
teq_top,setup_slack_ns,0.66299
teq_top,synth_cells,23639
teq_top,timed_endpoints,22466
teq_top,wire_length_um,2.34395e+06
