name,figure,value
mcs_top,bench_broadcast_wait_slots,31
mcs_top,bench_eligible_per_busy_window,3
mcs_top,bench_slot_cycles,8
mcs_top,bench_xbar_latency_cycles,8
mcs_top,cell_area_um2,17557.7
mcs_top,core_area_um2,35174.9
mcs_top,die_area_um2,37399.4
mcs_top,excepted_endpoints,300
mcs_top,exceptions,18
mcs_top,hold_slack_ns,-0.043904
mcs_top,max_delays_ns,11.111
mcs_top,period_ns,1.111
mcs_top,port_rate_mcells_per_s,112.511
mcs_top,power_mw,47.1508
mcs_top,setup_slack_ns,-0.170477
mcs_top,synth_cells,99194
mcs_top,timed_endpoints,141072
mcs_top,wire_length_um,1.45119e+06
