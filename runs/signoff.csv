name,figure,value
ofdr_chip,bench_cycles,13921
ofdr_chip,bench_latency_cycles,115
ofdr_chip,bench_pairs_per_kcycle,500
ofdr_chip,cell_area_um2,943501
ofdr_chip,core_area_um2,3.16627e+06
ofdr_chip,die_area_um2,6.3616e+06
ofdr_chip,excepted_endpoints,1168
ofdr_chip,exceptions,13
ofdr_chip,hold_slack_ns,0.027172
ofdr_chip,latency_spread_cycles,0
ofdr_chip,max_delays_ns,10
ofdr_chip,multicycles,3
ofdr_chip,period_ns,10
ofdr_chip,power_mw,120.634
ofdr_chip,setup_slack_ns,0.26228
ofdr_chip,synth_cells,97845
ofdr_chip,timed_endpoints,43627
ofdr_chip,wire_length_um,2.46402e+06
ofdr_chip_rev2,bench_cycles,13921
ofdr_chip_rev2,bench_latency_cycles,115
ofdr_chip_rev2,bench_pairs_per_kcycle,500
ofdr_chip_rev2,cell_area_um2,943501
ofdr_chip_rev2,core_area_um2,3.16627e+06
ofdr_chip_rev2,die_area_um2,6.3616e+06
ofdr_chip_rev2,excepted_endpoints,1176
ofdr_chip_rev2,exceptions,13
ofdr_chip_rev2,hold_slack_ns,0.026606
ofdr_chip_rev2,latency_spread_cycles,0
ofdr_chip_rev2,max_delays_ns,10
ofdr_chip_rev2,multicycles,3
ofdr_chip_rev2,period_ns,10
ofdr_chip_rev2,power_mw,120.673
ofdr_chip_rev2,setup_slack_ns,0.26231
ofdr_chip_rev2,synth_cells,97110
ofdr_chip_rev2,timed_endpoints,43672
ofdr_chip_rev2,wire_length_um,2.47257e+06
