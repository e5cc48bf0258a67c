name,figure,value
engine,bench_bist_cycles,2567
engine,bench_dq_commit_cycles,11
engine,bench_row_interval,768
engine,cell_area_um2,5731.73
engine,core_area_um2,17899.1
engine,die_area_um2,17899.1
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.011009
engine,period_ns,1.111
engine,power_mw,50.9845
engine,setup_slack_ns,0.058885
engine,synth_cells,32154
engine,timed_endpoints,55320
engine,wire_length_um,370707
tile,bench_bist_cycles,2567
tile,bench_dq_commit_cycles,11
tile,bench_row_interval,768
tile,cell_area_um2,8323.55
tile,core_area_um2,178497
tile,die_area_um2,178935
tile,excepted_endpoints,832
tile,exceptions,12
tile,hold_slack_ns,0.008651
tile,max_delays_ns,6.222
tile,period_ns,1.111
tile,power_mw,445.3
tile,setup_slack_ns,0.060498
tile,synth_cells,37144
tile,timed_endpoints,69537
tile,wire_length_um,611337
