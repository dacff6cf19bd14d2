name,figure,value
mfib,bench_latency_cycles,13
mfib,bench_mpps,500
mfib,bench_traffic_end_ns,35096
mfib,bench_traffic_start_ns,19084
mfib,cell_area_um2,1956.1
mfib,core_area_um2,148365
mfib,die_area_um2,224042
mfib,excepted_endpoints,1440
mfib,exceptions,23
mfib,hold_slack_ns,0.015098
mfib,max_delays_ns,11
mfib,period_ns,1
mfib,power_mw,288.691
mfib,setup_slack_ns,0.109212
mfib,synth_cells,7016
mfib,timed_endpoints,14986
mfib,wire_length_um,355140
mfib_1100,bench_latency_cycles,13
mfib_1100,bench_mpps,550
mfib_1100,bench_traffic_end_ns,35315
mfib_1100,bench_traffic_start_ns,20744
mfib_1100,cell_area_um2,2005.87
mfib_1100,core_area_um2,148365
mfib_1100,die_area_um2,224042
mfib_1100,excepted_endpoints,1440
mfib_1100,exceptions,23
mfib_1100,hold_slack_ns,0.01179
mfib_1100,max_delays_ns,10.909
mfib_1100,period_ns,0.909
mfib_1100,power_mw,314.733
mfib_1100,setup_slack_ns,0.061958
mfib_1100,synth_cells,7087
mfib_1100,timed_endpoints,14986
mfib_1100,wire_length_um,357148
mfib_eco1,bench_latency_cycles,13
mfib_eco1,bench_mpps,500
mfib_eco1,bench_traffic_end_ns,35096
mfib_eco1,bench_traffic_start_ns,19084
mfib_eco1,cell_area_um2,1957
mfib_eco1,core_area_um2,148365
mfib_eco1,die_area_um2,224042
mfib_eco1,excepted_endpoints,1440
mfib_eco1,exceptions,23
mfib_eco1,hold_slack_ns,0.015099
mfib_eco1,max_delays_ns,11
mfib_eco1,period_ns,1
mfib_eco1,power_mw,288.692
mfib_eco1,setup_slack_ns,0.109212
mfib_eco1,synth_cells,7016
mfib_eco1,timed_endpoints,14986
mfib_eco1,wire_length_um,355256
mfib_way,bench_latency_cycles,13
mfib_way,bench_mpps,500
mfib_way,bench_traffic_end_ns,35096
mfib_way,bench_traffic_start_ns,19084
mfib_way,cell_area_um2,1836.15
mfib_way,core_area_um2,29697.3
mfib_way,die_area_um2,29778.2
mfib_way,excepted_endpoints,400
mfib_way,exceptions,7
mfib_way,hold_slack_ns,0.011113
mfib_way,max_delays_ns,1
mfib_way,period_ns,1
mfib_way,power_mw,63.4556
mfib_way,setup_slack_ns,0.073755
mfib_way,synth_cells,7099
mfib_way,timed_endpoints,13969
mfib_way,wire_length_um,277849
mfib_way_1100,bench_latency_cycles,13
mfib_way_1100,bench_mpps,550
mfib_way_1100,bench_traffic_end_ns,35315
mfib_way_1100,bench_traffic_start_ns,20744
mfib_way_1100,cell_area_um2,1873.47
mfib_way_1100,core_area_um2,29697.3
mfib_way_1100,die_area_um2,29778.2
mfib_way_1100,excepted_endpoints,400
mfib_way_1100,exceptions,7
mfib_way_1100,hold_slack_ns,0.015116
mfib_way_1100,max_delays_ns,0.909
mfib_way_1100,period_ns,0.909
mfib_way_1100,power_mw,69.2029
mfib_way_1100,setup_slack_ns,0.046486
mfib_way_1100,synth_cells,7233
mfib_way_1100,timed_endpoints,13969
mfib_way_1100,wire_length_um,273899
