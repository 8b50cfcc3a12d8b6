name,figure,value
scilla_rqd,bench_accept_pct,100
scilla_rqd,bench_tail_to_block_cycles,11
scilla_rqd,bench_trk_read_cycles,3
scilla_rqd,cell_area_um2,24194.1
scilla_rqd,core_area_um2,51475
scilla_rqd,die_area_um2,53944.5
scilla_rqd,excepted_endpoints,73378
scilla_rqd,exceptions,12
scilla_rqd,hold_slack_ns,0.00526
scilla_rqd,max_delays_ns,1
scilla_rqd,period_ns,1
scilla_rqd,power_mw,232.523
scilla_rqd,setup_slack_ns,0.006261
scilla_rqd,synth_cells,113787
scilla_rqd,timed_endpoints,181932
scilla_rqd,wire_length_um,1.31772e+06
scilla_rqd_eco1,bench_accept_pct,100
scilla_rqd_eco1,bench_tail_to_block_cycles,11
scilla_rqd_eco1,bench_trk_read_cycles,3
scilla_rqd_eco1,cell_area_um2,24311.4
scilla_rqd_eco1,core_area_um2,51475
scilla_rqd_eco1,die_area_um2,53944.5
scilla_rqd_eco1,excepted_endpoints,73484
scilla_rqd_eco1,exceptions,12
scilla_rqd_eco1,hold_slack_ns,0.001976
scilla_rqd_eco1,max_delays_ns,1
scilla_rqd_eco1,period_ns,1
scilla_rqd_eco1,power_mw,232.422
scilla_rqd_eco1,setup_slack_ns,0.001311
scilla_rqd_eco1,synth_cells,114310
scilla_rqd_eco1,timed_endpoints,182107
scilla_rqd_eco1,wire_length_um,1.2993e+06
