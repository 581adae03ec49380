name,figure,value
pme,bench_flat_segment_interval,352
pme,bench_reread_slack,33
pme,bench_segment_interval,352
pme,cell_area_um2,8897.11
pme,core_area_um2,26985.9
pme,die_area_um2,28463.3
pme,excepted_endpoints,36884
pme,exceptions,10
pme,hold_slack_ns,0.007651
pme,max_delays_ns,5.941
pme,period_ns,0.941
pme,power_mw,87.4835
pme,setup_slack_ns,0.042363
pme,synth_cells,52472
pme,timed_endpoints,63342
pme,wire_length_um,389175
