name,figure,value
bayamo_rs,bench_adjacent_home_arrivals,6
bayamo_rs,bench_bank_train_requests_per_kcycle,526
bayamo_rs,bench_cycles,5000
bayamo_rs,bench_dat_flits_per_kcycle,965
bayamo_rs,bench_max_injection_wait_cycles,447
bayamo_rs,bench_max_wait_register_cycles,69
bayamo_rs,bench_req_flits_per_kcycle,875
bayamo_rs,bench_ring_walk_cycles,262
bayamo_rs,bench_rsp_flits_per_kcycle,999
bayamo_rs,cell_area_um2,13048
bayamo_rs,core_area_um2,39522.9
bayamo_rs,die_area_um2,41363
bayamo_rs,excepted_endpoints,1154
bayamo_rs,exceptions,21
bayamo_rs,hold_slack_ns,0.009926
bayamo_rs,max_delays_ns,1
bayamo_rs,period_ns,1
bayamo_rs,power_mw,132.29
bayamo_rs,setup_slack_ns,0.064438
bayamo_rs,synth_cells,77080
bayamo_rs,timed_endpoints,54657
bayamo_rs,wire_length_um,587599
