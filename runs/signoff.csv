name,figure,value
iqc_group,bench_solve_cycles,16493
iqc_group,bench_tone_latency_cycles,9
iqc_group,bench_tones_per_kcycle,1000
iqc_group,cell_area_um2,5356.18
iqc_group,core_area_um2,15560.1
iqc_group,die_area_um2,16103.6
iqc_group,excepted_endpoints,322
iqc_group,exceptions,10
iqc_group,hold_slack_ns,0.010536
iqc_group,max_delays_ns,0.8
iqc_group,period_ns,0.8138
iqc_group,power_mw,46.9842
iqc_group,setup_slack_ns,0.005737
iqc_group,synth_cells,27020
iqc_group,timed_endpoints,29581
iqc_group,wire_length_um,294239
