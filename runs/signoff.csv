name,figure,value
scilla_rqd,bench_accept_pct,100
scilla_rqd,bench_tail_to_block_cycles,10
scilla_rqd,bench_trk_read_cycles,3
scilla_rqd,cell_area_um2,23073.3
scilla_rqd,core_area_um2,51475
scilla_rqd,die_area_um2,53944.5
scilla_rqd,excepted_endpoints,72884
scilla_rqd,exceptions,12
scilla_rqd,hold_slack_ns,-0.040436
scilla_rqd,max_delays_ns,1
scilla_rqd,period_ns,1
scilla_rqd,power_mw,227.878
scilla_rqd,setup_slack_ns,-0.200816
scilla_rqd,synth_cells,113771
scilla_rqd,timed_endpoints,180730
scilla_rqd,wire_length_um,1.3188e+06
