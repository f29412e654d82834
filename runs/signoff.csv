name,figure,value
scrubbird,bench_broadcast_latency_cycles,3
scrubbird,bench_cycles,2723
scrubbird,bench_fronthaul_latency_cycles,2
scrubbird,bench_skid_peak_a,6
scrubbird,bench_skid_peak_b,6
scrubbird,bench_skid_peak_detector,6
scrubbird,bench_steady_end_ns,1864.24
scrubbird,bench_steady_start_ns,498.739
scrubbird,bench_sustained_flits_per_cycle,1
scrubbird,bench_uplink_latency_cycles,4
scrubbird,cell_area_um2,11798.5
scrubbird,core_area_um2,39643.6
scrubbird,die_area_um2,41432.4
scrubbird,excepted_endpoints,2276
scrubbird,exceptions,17
scrubbird,hold_slack_ns,0.009644
scrubbird,max_delays_ns,0.889
scrubbird,period_ns,0.889
scrubbird,power_mw,63.3419
scrubbird,setup_slack_ns,0.046822
scrubbird,synth_cells,40867
scrubbird,timed_endpoints,97741
scrubbird,wire_length_um,725294
scrubbird_1g25,bench_broadcast_latency_cycles,3
scrubbird_1g25,bench_cycles,2789
scrubbird_1g25,bench_fronthaul_latency_cycles,2
scrubbird_1g25,bench_skid_peak_a,6
scrubbird_1g25,bench_skid_peak_b,6
scrubbird_1g25,bench_skid_peak_detector,6
scrubbird_1g25,bench_steady_end_ns,1696.81
scrubbird_1g25,bench_steady_start_ns,468.01
scrubbird_1g25,bench_sustained_flits_per_cycle,1
scrubbird_1g25,bench_uplink_latency_cycles,4
scrubbird_1g25,cell_area_um2,11948.1
scrubbird_1g25,core_area_um2,39643.6
scrubbird_1g25,die_area_um2,41432.4
scrubbird_1g25,excepted_endpoints,2378
scrubbird_1g25,exceptions,19
scrubbird_1g25,hold_slack_ns,0.007261
scrubbird_1g25,max_delays_ns,0.8
scrubbird_1g25,period_ns,0.8
scrubbird_1g25,power_mw,69.516
scrubbird_1g25,setup_slack_ns,0.029461
scrubbird_1g25,synth_cells,41952
scrubbird_1g25,timed_endpoints,97820
scrubbird_1g25,wire_length_um,741028
