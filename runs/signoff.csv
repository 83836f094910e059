name,figure,value
iqc_group,bench_solve_cycles,35710
iqc_group,bench_tone_latency_cycles,9
iqc_group,bench_tones_per_kcycle,1000
iqc_group,cell_area_um2,5195.35
iqc_group,core_area_um2,15560.1
iqc_group,die_area_um2,16103.6
iqc_group,excepted_endpoints,322
iqc_group,exceptions,10
iqc_group,hold_slack_ns,0.008386
iqc_group,max_delays_ns,0.8
iqc_group,period_ns,0.8138
iqc_group,power_mw,47.3909
iqc_group,setup_slack_ns,0.006201
iqc_group,synth_cells,27030
iqc_group,timed_endpoints,29581
iqc_group,wire_length_um,305022
iqc_group_eco,bench_solve_cycles,35710
iqc_group_eco,bench_tone_latency_cycles,9
iqc_group_eco,bench_tones_per_kcycle,1000
iqc_group_eco,cell_area_um2,5187.1
iqc_group_eco,core_area_um2,15560.1
iqc_group_eco,die_area_um2,16103.6
iqc_group_eco,excepted_endpoints,322
iqc_group_eco,exceptions,10
iqc_group_eco,hold_slack_ns,0.008997
iqc_group_eco,max_delays_ns,0.8
iqc_group_eco,period_ns,0.8138
iqc_group_eco,power_mw,47.3714
iqc_group_eco,setup_slack_ns,0.012431
iqc_group_eco,synth_cells,26867
iqc_group_eco,timed_endpoints,29581
iqc_group_eco,wire_length_um,288718
iqc_top,bench_solve_cycles,35710
iqc_top,bench_tone_latency_cycles,9
iqc_top,bench_tones_per_kcycle,1000
iqc_top,cell_area_um2,9175.53
iqc_top,core_area_um2,98421.3
iqc_top,die_area_um2,100123
iqc_top,excepted_endpoints,370
iqc_top,exceptions,11
iqc_top,hold_slack_ns,0.008369
iqc_top,max_delays_ns,0.8
iqc_top,period_ns,0.8138
iqc_top,power_mw,237.775
iqc_top,setup_slack_ns,0.00974
iqc_top,synth_cells,42587
iqc_top,timed_endpoints,49545
iqc_top,wire_length_um,710061
iqc_top_eco,bench_solve_cycles,35710
iqc_top_eco,bench_tone_latency_cycles,9
iqc_top_eco,bench_tones_per_kcycle,1000
iqc_top_eco,cell_area_um2,9205.9
iqc_top_eco,core_area_um2,98421.3
iqc_top_eco,die_area_um2,100123
iqc_top_eco,excepted_endpoints,370
iqc_top_eco,exceptions,11
iqc_top_eco,hold_slack_ns,0.008307
iqc_top_eco,max_delays_ns,0.8
iqc_top_eco,period_ns,0.8138
iqc_top_eco,power_mw,237.592
iqc_top_eco,setup_slack_ns,0.010418
iqc_top_eco,synth_cells,42373
iqc_top_eco,timed_endpoints,49561
iqc_top_eco,wire_length_um,703469
