name,figure,value
pbc,bench_allocating_writes_per_cycle,0.514
pbc,bench_atomic_interval_cycles,1
pbc,bench_cycles,5807
pbc,bench_descriptor_latency_cycles,13
pbc,bench_line_reads_per_cycle,0.997
pbc,bench_line_writes_per_cycle,0.996
pbc,bench_miss_lines_per_cycle,0.22
pbc,bench_read_hit_latency_cycles,13
pbc,bench_workload_end_ns,3316
pbc,bench_workload_start_ns,1834
pbc,cell_area_um2,23011.5
pbc,core_area_um2,431585
pbc,die_area_um2,432338
pbc,excepted_endpoints,106
pbc,exceptions,9
pbc,hold_slack_ns,-0.003813
pbc,max_delays_ns,2.2221
pbc,period_ns,0.7407
pbc,power_mw,1287.16
pbc,setup_slack_ns,0.006749
pbc,synth_cells,87216
pbc,timed_endpoints,167016
pbc,wire_length_um,4.31385e+06
pbc_slice,bench_allocating_writes_per_cycle,0.514
pbc_slice,bench_atomic_interval_cycles,1
pbc_slice,bench_cycles,5807
pbc_slice,bench_descriptor_latency_cycles,13
pbc_slice,bench_line_reads_per_cycle,0.997
pbc_slice,bench_line_writes_per_cycle,0.996
pbc_slice,bench_miss_lines_per_cycle,0.22
pbc_slice,bench_read_hit_latency_cycles,13
pbc_slice,bench_workload_end_ns,3316
pbc_slice,bench_workload_start_ns,1834
pbc_slice,cell_area_um2,10376.5
pbc_slice,core_area_um2,35103.7
pbc_slice,die_area_um2,35928
pbc_slice,excepted_endpoints,0
pbc_slice,exceptions,1
pbc_slice,hold_slack_ns,0.009308
pbc_slice,period_ns,0.7407
pbc_slice,power_mw,151.943
pbc_slice,setup_slack_ns,0.030296
pbc_slice,synth_cells,43364
pbc_slice,timed_endpoints,92189
pbc_slice,wire_length_um,830122
