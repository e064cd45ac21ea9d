name,figure,value
bayamo_rs,bench_adjacent_home_arrivals,6
bayamo_rs,bench_bank_train_requests_per_kcycle,526
bayamo_rs,bench_cycles,5000
bayamo_rs,bench_dat_flits_per_kcycle,987
bayamo_rs,bench_max_injection_wait_cycles,553
bayamo_rs,bench_max_wait_register_cycles,33
bayamo_rs,bench_req_flits_per_kcycle,994
bayamo_rs,bench_ring_walk_cycles,262
bayamo_rs,bench_rsp_flits_per_kcycle,994
bayamo_rs,cell_area_um2,14040.5
bayamo_rs,core_area_um2,41885.4
bayamo_rs,die_area_um2,43775
bayamo_rs,excepted_endpoints,1156
bayamo_rs,exceptions,26
bayamo_rs,hold_slack_ns,0.009536
bayamo_rs,max_delays_ns,1.5
bayamo_rs,period_ns,1
bayamo_rs,power_mw,134.204
bayamo_rs,setup_slack_ns,0.01775
bayamo_rs,synth_cells,79696
bayamo_rs,timed_endpoints,58239
bayamo_rs,wire_length_um,683205
bayamo_rs_b,bench_adjacent_home_arrivals,6
bayamo_rs_b,bench_bank_train_requests_per_kcycle,526
bayamo_rs_b,bench_cycles,5000
bayamo_rs_b,bench_dat_flits_per_kcycle,987
bayamo_rs_b,bench_max_injection_wait_cycles,553
bayamo_rs_b,bench_max_wait_register_cycles,33
bayamo_rs_b,bench_req_flits_per_kcycle,994
bayamo_rs_b,bench_ring_walk_cycles,262
bayamo_rs_b,bench_rsp_flits_per_kcycle,994
bayamo_rs_b,cell_area_um2,14040.5
bayamo_rs_b,core_area_um2,41885.4
bayamo_rs_b,die_area_um2,43775
bayamo_rs_b,excepted_endpoints,1156
bayamo_rs_b,exceptions,26
bayamo_rs_b,hold_slack_ns,0.009536
bayamo_rs_b,max_delays_ns,1.5
bayamo_rs_b,period_ns,1
bayamo_rs_b,power_mw,134.205
bayamo_rs_b,setup_slack_ns,0.017743
bayamo_rs_b,synth_cells,80452
bayamo_rs_b,timed_endpoints,58240
bayamo_rs_b,wire_length_um,683627
