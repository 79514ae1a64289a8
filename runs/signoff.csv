name,figure,value
rtg,bench_cnp_cycles,9
rtg,bench_cycles,37589
rtg,bench_tx_beat_pct,100
rtg,cell_area_um2,17887.8
rtg,core_area_um2,42065.5
rtg,die_area_um2,43881.3
rtg,excepted_endpoints,0
rtg,exceptions,2
rtg,hold_slack_ns,0.002692
rtg,period_ns,1.111
rtg,power_mw,143.005
rtg,setup_slack_ns,0.006128
rtg,synth_cells,121145
rtg,timed_endpoints,64432
rtg,wire_length_um,918151
