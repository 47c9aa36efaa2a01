name,figure,value
strsort,bench_full_load_end_ns,7569
strsort,bench_full_load_start_ns,7409
strsort,bench_idle_end_ns,2046
strsort,bench_idle_start_ns,47
strsort,bench_partial_end_ns,38169
strsort,bench_partial_start_ns,37319
strsort,bench_partition_end_ns,16206
strsort,bench_partition_start_ns,7089
strsort,bench_sort_cycles,14093
strsort,cell_area_um2,16966.7
strsort,core_area_um2,50931.6
strsort,die_area_um2,52856.8
strsort,excepted_endpoints,484
strsort,exceptions,21
strsort,hold_slack_ns,0.006461
strsort,max_delays_ns,1.5
strsort,multicycles,3
strsort,period_ns,1
strsort,power_mw,50.0555
strsort,setup_slack_ns,0.005313
strsort,synth_cells,124355
strsort,timed_endpoints,73506
strsort,wire_length_um,1.09857e+06
