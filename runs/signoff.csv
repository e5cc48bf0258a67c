name,figure,value
engine,bench_bist_cycles,2567
engine,bench_dq_commit_cycles,11
engine,bench_row_interval,768
engine,cell_area_um2,5906.96
engine,core_area_um2,17899.1
engine,die_area_um2,17899.1
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.010312
engine,period_ns,1.111
engine,power_mw,51.1143
engine,setup_slack_ns,0.058469
engine,synth_cells,32154
engine,timed_endpoints,55320
engine,wire_length_um,375194
