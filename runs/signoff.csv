name,figure,value
mukdahan_fdr,bench_cycles,16681
mukdahan_fdr,bench_reader_block_cycles,64
mukdahan_fdr,bench_rotator_block_cycles,64
mukdahan_fdr,bench_workload_end_ns,14311.8
mukdahan_fdr,bench_workload_start_ns,5218.7
mukdahan_fdr,cell_area_um2,5455.22
mukdahan_fdr,core_area_um2,13821.4
mukdahan_fdr,die_area_um2,14341.1
mukdahan_fdr,excepted_endpoints,468
mukdahan_fdr,exceptions,14
mukdahan_fdr,hold_slack_ns,0.008857
mukdahan_fdr,max_delays_ns,0.888
mukdahan_fdr,period_ns,0.888
mukdahan_fdr,power_mw,73.4536
mukdahan_fdr,setup_slack_ns,0.023945
mukdahan_fdr,synth_cells,33145
mukdahan_fdr,timed_endpoints,22710
mukdahan_fdr,wire_length_um,214441
