name,figure,value
src_slice,bench_sustained_events_per_kcycle,1000
src_slice,bench_sustained_evt_ready_low_cycles,0
src_slice,bench_sustained_packet_gbps,220.9
src_slice,bench_virus_window_end_ns,41424.2
src_slice,bench_virus_window_start_ns,28819.8
src_slice,cell_area_um2,13369.5
src_slice,core_area_um2,49964.6
src_slice,die_area_um2,52031
src_slice,excepted_endpoints,5322
src_slice,exceptions,9
src_slice,hold_slack_ns,0.010665
src_slice,max_delays_ns,10.9009
src_slice,period_ns,0.9009
src_slice,power_mw,91.891
src_slice,setup_slack_ns,0.026307
src_slice,synth_cells,69439
src_slice,timed_endpoints,77045
src_slice,wire_length_um,1.09026e+06
src_top,bench_drain_f5_events_per_kcycle,761.3
src_top,bench_drain_f5_first_beat_wait_cycles,128
src_top,bench_drain_f6_events_per_kcycle,554.7
src_top,bench_drain_f6_first_beat_wait_cycles,221
src_top,bench_sustained_events_per_kcycle,1000
src_top,bench_sustained_evt_ready_low_cycles,0
src_top,bench_sustained_packet_gbps,220.9
src_top,bench_virus_window_end_ns,41424.2
src_top,bench_virus_window_start_ns,28819.8
src_top,cell_area_um2,3555.71
src_top,core_area_um2,349381
src_top,die_area_um2,354817
src_top,excepted_endpoints,9192
src_top,exceptions,13
src_top,hold_slack_ns,0.011994
src_top,max_delays_ns,60.9345
src_top,period_ns,0.9009
src_top,power_mw,415.039
src_top,setup_slack_ns,0
src_top,synth_cells,13677
src_top,timed_endpoints,18711
src_top,wire_length_um,572641
