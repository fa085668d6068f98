name,figure,value
douse_tile,bench_edge_bank_duty_pct,99
douse_tile,bench_intersect_cycles,135
douse_tile,bench_power_from_ns,2121
douse_tile,bench_power_to_ns,2312
douse_tile,bench_vertex_bank_duty_pct,100
douse_tile,cell_area_um2,15502
douse_tile,core_area_um2,47210.3
douse_tile,die_area_um2,50094
douse_tile,excepted_endpoints,482
douse_tile,exceptions,15
douse_tile,hold_slack_ns,0.007398
douse_tile,max_delays_ns,1.25
douse_tile,period_ns,1.25
douse_tile,power_mw,66.3265
douse_tile,setup_slack_ns,0.014052
douse_tile,synth_cells,87654
douse_tile,timed_endpoints,111798
douse_tile,wire_length_um,776572
