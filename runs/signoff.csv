name,figure,value
src_slice,bench_sustained_events_per_kcycle,1000
src_slice,bench_sustained_evt_ready_low_cycles,0
src_slice,bench_sustained_packet_gbps,220.9
src_slice,bench_virus_window_end_ns,41424.2
src_slice,bench_virus_window_start_ns,28819.8
src_slice,cell_area_um2,13346.3
src_slice,core_area_um2,50033
src_slice,die_area_um2,52101.2
src_slice,excepted_endpoints,5318
src_slice,exceptions,9
src_slice,hold_slack_ns,0.008668
src_slice,max_delays_ns,10.9009
src_slice,period_ns,0.9009
src_slice,power_mw,91.8841
src_slice,setup_slack_ns,0.009759
src_slice,synth_cells,70245
src_slice,timed_endpoints,77656
src_slice,wire_length_um,1.15214e+06
src_top,bench_drain_f5_events_per_kcycle,761.3
src_top,bench_drain_f5_first_beat_wait_cycles,128
src_top,bench_drain_f6_events_per_kcycle,554.7
src_top,bench_drain_f6_first_beat_wait_cycles,221
src_top,bench_sustained_events_per_kcycle,1000
src_top,bench_sustained_evt_ready_low_cycles,0
src_top,bench_sustained_packet_gbps,220.9
src_top,bench_virus_window_end_ns,41424.2
src_top,bench_virus_window_start_ns,28819.8
src_top,cell_area_um2,3572.97
src_top,core_area_um2,350013
src_top,die_area_um2,355453
src_top,excepted_endpoints,9250
src_top,exceptions,13
src_top,hold_slack_ns,0.00811
src_top,max_delays_ns,60.9345
src_top,period_ns,0.9009
src_top,power_mw,415.132
src_top,setup_slack_ns,0.04051
src_top,synth_cells,14145
src_top,timed_endpoints,18840
src_top,wire_length_um,567879
