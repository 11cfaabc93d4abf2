name,figure,value
loden_spmv,banded_throughput_ratio,1.24975
loden_spmv,bench_banded_blocks_per_cycle,2.9994
loden_spmv,bench_cycles,4045
loden_spmv,bench_lanes,3
loden_spmv,bench_random_blocks_per_cycle,2.708
loden_spmv,cell_area_um2,9102.28
loden_spmv,core_area_um2,20356.9
loden_spmv,die_area_um2,21633.5
loden_spmv,excepted_endpoints,612
loden_spmv,exceptions,8
loden_spmv,hold_slack_ns,0.004667
loden_spmv,max_delays_ns,5.833
loden_spmv,period_ns,0.833
loden_spmv,power_mw,74.6273
loden_spmv,random_throughput_ratio,1.44427
loden_spmv,setup_slack_ns,0.004739
loden_spmv,synth_cells,59673
loden_spmv,timed_endpoints,37118
loden_spmv,wire_length_um,431608
loden_spmv_eco,banded_throughput_ratio,1.24975
loden_spmv_eco,bench_banded_blocks_per_cycle,2.9994
loden_spmv_eco,bench_cycles,4045
loden_spmv_eco,bench_lanes,3
loden_spmv_eco,bench_random_blocks_per_cycle,2.708
loden_spmv_eco,cell_area_um2,9102.28
loden_spmv_eco,core_area_um2,20356.9
loden_spmv_eco,die_area_um2,21633.5
loden_spmv_eco,excepted_endpoints,612
loden_spmv_eco,exceptions,8
loden_spmv_eco,hold_slack_ns,0.005307
loden_spmv_eco,max_delays_ns,5.833
loden_spmv_eco,period_ns,0.833
loden_spmv_eco,power_mw,73.8396
loden_spmv_eco,random_throughput_ratio,1.44427
loden_spmv_eco,setup_slack_ns,0.003268
loden_spmv_eco,standard_cell_power_mw,38.8611
loden_spmv_eco,synth_cells,59673
loden_spmv_eco,timed_endpoints,37118
loden_spmv_eco,wire_length_um,431608
