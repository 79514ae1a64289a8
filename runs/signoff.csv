name,figure,value
rtg,bench_cnp_cycles,9
rtg,bench_cycles,37589
rtg,bench_tx_beat_pct,100
rtg,cell_area_um2,17904.1
rtg,core_area_um2,42065.5
rtg,die_area_um2,43881.3
rtg,excepted_endpoints,0
rtg,exceptions,2
rtg,hold_slack_ns,0.0042
rtg,period_ns,1.111
rtg,power_mw,107.117
rtg,setup_slack_ns,0.020981
rtg,synth_cells,123321
rtg,timed_endpoints,65632
rtg,wire_length_um,913125
