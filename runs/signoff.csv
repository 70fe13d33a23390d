name,figure,value
texel_eta,bench_envelope_latency_cycles,23
texel_eta,bench_envelope_msps,983.23
texel_eta,bench_iteration_cycles,8543
texel_eta,bench_lanes,3
texel_eta,bench_traffic_end_ns,68701
texel_eta,bench_traffic_start_ns,56294
texel_eta,cell_area_um2,14346.2
texel_eta,core_area_um2,39715.9
texel_eta,die_area_um2,41493.5
texel_eta,excepted_endpoints,2376
texel_eta,exceptions,10
texel_eta,hold_slack_ns,0.004737
texel_eta,iteration_lane_cycles,25629
texel_eta,max_delays_ns,10.941
texel_eta,period_ns,0.941
texel_eta,power_mw,35.6814
texel_eta,setup_slack_ns,0.024526
texel_eta,synth_cells,107041
texel_eta,timed_endpoints,46270
texel_eta,wire_length_um,677595
