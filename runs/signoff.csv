name,figure,value
pme,bench_flat_segment_interval,352
pme,bench_reread_slack,33
pme,bench_segment_interval,352
pme,cell_area_um2,8989.63
pme,core_area_um2,26985.9
pme,die_area_um2,28463.3
pme,excepted_endpoints,36884
pme,exceptions,10
pme,hold_slack_ns,0.008463
pme,max_delays_ns,5.941
pme,period_ns,0.941
pme,power_mw,87.2892
pme,setup_slack_ns,0.038077
pme,synth_cells,52656
pme,timed_endpoints,63342
pme,wire_length_um,369033
pme_1200,bench_flat_segment_interval,352
pme_1200,bench_reread_slack,34
pme_1200,bench_segment_interval,352
pme_1200,cell_area_um2,9492.03
pme_1200,core_area_um2,27436.6
pme_1200,die_area_um2,28926.1
pme_1200,excepted_endpoints,39338
pme_1200,exceptions,12
pme_1200,hold_slack_ns,0.006708
pme_1200,max_delays_ns,5.833
pme_1200,period_ns,0.833
pme_1200,power_mw,100.542
pme_1200,setup_slack_ns,0.030475
pme_1200,synth_cells,55245
pme_1200,timed_endpoints,67434
pme_1200,wire_length_um,414381
pme_eco1,bench_flat_segment_interval,352
pme_eco1,bench_reread_slack,33
pme_eco1,bench_segment_interval,352
pme_eco1,cell_area_um2,8897.88
pme_eco1,core_area_um2,26985.9
pme_eco1,die_area_um2,28463.3
pme_eco1,excepted_endpoints,36884
pme_eco1,exceptions,10
pme_eco1,hold_slack_ns,0.006686
pme_eco1,max_delays_ns,5.941
pme_eco1,period_ns,0.941
pme_eco1,power_mw,87.486
pme_eco1,setup_slack_ns,0.042315
pme_eco1,synth_cells,52656
pme_eco1,timed_endpoints,63342
pme_eco1,wire_length_um,389669
pme_eco2,bench_flat_segment_interval,352
pme_eco2,bench_reread_slack,33
pme_eco2,bench_segment_interval,352
pme_eco2,cell_area_um2,8989.63
pme_eco2,core_area_um2,26985.9
pme_eco2,die_area_um2,28463.3
pme_eco2,excepted_endpoints,36887
pme_eco2,exceptions,10
pme_eco2,hold_slack_ns,0.008529
pme_eco2,max_delays_ns,5.941
pme_eco2,period_ns,0.941
pme_eco2,power_mw,87.2897
pme_eco2,setup_slack_ns,0.03808
pme_eco2,synth_cells,52730
pme_eco2,timed_endpoints,63347
pme_eco2,wire_length_um,369432
