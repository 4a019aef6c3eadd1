name,figure,value
gather_splitter,bench_beats_per_cycle,1
gather_splitter,bench_contended_beat_latency_cycles,39
gather_splitter,bench_cycles,3425
gather_splitter,bench_latency_spread_beats_per_cycle,1
gather_splitter,bench_latency_stream_beats_per_cycle,1
gather_splitter,bench_next_beat_latency_cycles,8
gather_splitter,bench_oldest_fragment_wait_cycles,141
gather_splitter,bench_paired_beats_per_cycle,0.992
gather_splitter,bench_steady_end_ns,3406
gather_splitter,bench_steady_start_ns,517
gather_splitter,bench_stream_beats_per_cycle,1
gather_splitter,cell_area_um2,7696.24
gather_splitter,core_area_um2,83159.9
gather_splitter,die_area_um2,84493.9
gather_splitter,excepted_endpoints,0
gather_splitter,exceptions,2
gather_splitter,hold_slack_ns,0.008852
gather_splitter,period_ns,1.111
gather_splitter,power_mw,151.773
gather_splitter,setup_slack_ns,0.027211
gather_splitter,synth_cells,35275
gather_splitter,timed_endpoints,52166
gather_splitter,wire_length_um,413518
gather_way,bench_beats_per_cycle,1
gather_way,bench_contended_beat_latency_cycles,19
gather_way,bench_cycles,3455
gather_way,bench_latency_spread_beats_per_cycle,1
gather_way,bench_latency_stream_beats_per_cycle,1
gather_way,bench_next_beat_latency_cycles,8
gather_way,bench_oldest_fragment_wait_cycles,141
gather_way,bench_paired_beats_per_cycle,0.992
gather_way,bench_steady_end_ns,3439
gather_way,bench_steady_start_ns,515
gather_way,bench_stream_beats_per_cycle,1
gather_way,cell_area_um2,5717.62
gather_way,core_area_um2,14927.9
gather_way,die_area_um2,15460.5
gather_way,excepted_endpoints,0
gather_way,exceptions,2
gather_way,hold_slack_ns,0.002796
gather_way,period_ns,1.111
gather_way,power_mw,33.9914
gather_way,setup_slack_ns,0.008099
gather_way,synth_cells,31963
gather_way,timed_endpoints,28786
gather_way,wire_length_um,438898
