name,figure,value
engine,bench_bist_cycles,2567
engine,bench_dq_commit_cycles,11
engine,bench_row_interval,768
engine,cell_area_um2,5741.56
engine,core_area_um2,17899.1
engine,die_area_um2,17899.1
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.009801
engine,period_ns,1.111
engine,power_mw,51.0936
engine,setup_slack_ns,0.043712
engine,synth_cells,31153
engine,timed_endpoints,55332
engine,wire_length_um,362536
tile,bench_bist_cycles,2567
tile,bench_dq_commit_cycles,11
tile,bench_row_interval,768
tile,cell_area_um2,8175.36
tile,core_area_um2,178497
tile,die_area_um2,178935
tile,excepted_endpoints,464
tile,exceptions,10
tile,hold_slack_ns,0.007103
tile,max_delays_ns,1.111
tile,period_ns,1.111
tile,power_mw,445.554
tile,setup_slack_ns,0.084287
tile,synth_cells,37279
tile,timed_endpoints,70088
tile,wire_length_um,593421
