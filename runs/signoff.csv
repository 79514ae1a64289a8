name,figure,value
rtg,bench_cycles,37589
rtg,bench_tx_beat_pct,100
rtg,cell_area_um2,17699.2
rtg,core_area_um2,42328
rtg,die_area_um2,44149.4
rtg,excepted_endpoints,0
rtg,exceptions,2
rtg,hold_slack_ns,0.003492
rtg,period_ns,1.111
rtg,power_mw,142.361
rtg,setup_slack_ns,0.021045
rtg,synth_cells,121376
rtg,timed_endpoints,63618
rtg,wire_length_um,926445
