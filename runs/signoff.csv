name,figure,value
src_slice,bench_sustained_events_per_kcycle,1000
src_slice,bench_sustained_evt_ready_low_cycles,0
src_slice,bench_sustained_packet_gbps,219.9
src_slice,bench_virus_window_end_ns,41424.2
src_slice,bench_virus_window_start_ns,28819.8
src_slice,cell_area_um2,13647.6
src_slice,core_area_um2,50033
src_slice,die_area_um2,52101.2
src_slice,excepted_endpoints,5188
src_slice,exceptions,9
src_slice,hold_slack_ns,0.012765
src_slice,max_delays_ns,10.9009
src_slice,period_ns,0.9009
src_slice,power_mw,95.2737
src_slice,setup_slack_ns,0.05204
src_slice,synth_cells,72753
src_slice,timed_endpoints,75413
src_slice,wire_length_um,1.09835e+06
src_top,bench_sustained_events_per_kcycle,1000
src_top,bench_sustained_evt_ready_low_cycles,0
src_top,bench_sustained_packet_gbps,219.9
src_top,bench_virus_window_end_ns,41424.2
src_top,bench_virus_window_start_ns,28819.8
src_top,cell_area_um2,3135.92
src_top,core_area_um2,350013
src_top,die_area_um2,355453
src_top,excepted_endpoints,9026
src_top,exceptions,13
src_top,hold_slack_ns,0.009948
src_top,max_delays_ns,60.9345
src_top,period_ns,0.9009
src_top,power_mw,427.506
src_top,setup_slack_ns,0
src_top,synth_cells,14448
src_top,timed_endpoints,18225
src_top,wire_length_um,553197
