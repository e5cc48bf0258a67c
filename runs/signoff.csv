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
tile,cell_area_um2,8192.22
tile,core_area_um2,178497
tile,die_area_um2,178935
tile,excepted_endpoints,480
tile,exceptions,10
tile,hold_slack_ns,0.008363
tile,max_delays_ns,1.111
tile,period_ns,1.111
tile,power_mw,446.052
tile,setup_slack_ns,0.049878
tile,synth_cells,37303
tile,timed_endpoints,70082
tile,wire_length_um,589951
