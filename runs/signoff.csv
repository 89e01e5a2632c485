name,figure,value
mcs_top,bench_broadcast_wait_slots,31
mcs_top,bench_eligible_per_busy_window,3
mcs_top,bench_slot_cycles,8
mcs_top,bench_xbar_latency_cycles,8
mcs_top,cell_area_um2,16471.3
mcs_top,core_area_um2,35174.9
mcs_top,die_area_um2,37399.4
mcs_top,excepted_endpoints,144
mcs_top,exceptions,17
mcs_top,hold_slack_ns,-0.01427
mcs_top,max_delays_ns,11.111
mcs_top,period_ns,1.111
mcs_top,port_rate_mcells_per_s,112.511
mcs_top,power_mw,46.612
mcs_top,setup_slack_ns,-0.067301
mcs_top,synth_cells,99203
mcs_top,timed_endpoints,154363
mcs_top,wire_length_um,1.41431e+06
