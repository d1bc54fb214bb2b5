name,figure,value
ldec_lane,bench_lane_macs,24
ldec_lane,bench_symbol_write_latency,5
ldec_lane,bench_tile_cycles,778916
ldec_lane,bench_workload_end_ns,731146
ldec_lane,bench_workload_start_ns,9868
ldec_lane,cell_area_um2,6214.59
ldec_lane,core_area_um2,13060.1
ldec_lane,die_area_um2,13616.5
ldec_lane,excepted_endpoints,0
ldec_lane,exceptions,4
ldec_lane,hold_slack_ns,0.007566
ldec_lane,period_ns,0.926
ldec_lane,power_mw,23.5203
ldec_lane,setup_slack_ns,0.009153
ldec_lane,synth_cells,36959
ldec_lane,timed_endpoints,26194
ldec_lane,wire_length_um,281892
ldec_lane_b0,bench_lane_macs,24
ldec_lane_b0,bench_symbol_write_latency,5
ldec_lane_b0,bench_tile_cycles,778916
ldec_lane_b0,bench_workload_end_ns,731146
ldec_lane_b0,bench_workload_start_ns,9868
ldec_lane_b0,cell_area_um2,6214.75
ldec_lane_b0,core_area_um2,13060.1
ldec_lane_b0,die_area_um2,13616.5
ldec_lane_b0,excepted_endpoints,0
ldec_lane_b0,exceptions,4
ldec_lane_b0,hold_slack_ns,0.007345
ldec_lane_b0,period_ns,0.893
ldec_lane_b0,power_mw,24.2823
ldec_lane_b0,setup_slack_ns,0.00822
ldec_lane_b0,synth_cells,36959
ldec_lane_b0,timed_endpoints,26194
ldec_lane_b0,wire_length_um,281878
ldec_recon,bench_lane_macs,24
ldec_recon,bench_symbol_write_latency,5
ldec_recon,bench_tile_cycles,778916
ldec_recon,bench_workload_end_ns,731146
ldec_recon,bench_workload_start_ns,9868
ldec_recon,cell_area_um2,5694.88
ldec_recon,core_area_um2,8869.42
ldec_recon,die_area_um2,9317.76
ldec_recon,excepted_endpoints,0
ldec_recon,exceptions,4
ldec_recon,hold_slack_ns,0.008052
ldec_recon,period_ns,0.926
ldec_recon,power_mw,5.372
ldec_recon,setup_slack_ns,0.067035
ldec_recon,synth_cells,34059
ldec_recon,timed_endpoints,20402
ldec_recon,wire_length_um,239151
ldec_recon_b0,bench_lane_macs,24
ldec_recon_b0,bench_symbol_write_latency,5
ldec_recon_b0,bench_tile_cycles,778916
ldec_recon_b0,bench_workload_end_ns,731146
ldec_recon_b0,bench_workload_start_ns,9868
ldec_recon_b0,cell_area_um2,5694.88
ldec_recon_b0,core_area_um2,8869.42
ldec_recon_b0,die_area_um2,9317.76
ldec_recon_b0,excepted_endpoints,0
ldec_recon_b0,exceptions,4
ldec_recon_b0,hold_slack_ns,0.008052
ldec_recon_b0,period_ns,0.893
ldec_recon_b0,power_mw,5.55982
ldec_recon_b0,setup_slack_ns,0.034035
ldec_recon_b0,synth_cells,34059
ldec_recon_b0,timed_endpoints,20402
ldec_recon_b0,wire_length_um,239151
ldec_top,bench_lane_macs,24
ldec_top,bench_symbol_write_latency,5
ldec_top,bench_tile_cycles,778916
ldec_top,bench_workload_end_ns,731146
ldec_top,bench_workload_start_ns,9868
ldec_top,cell_area_um2,5542.21
ldec_top,core_area_um2,196605
ldec_top,die_area_um2,198884
ldec_top,excepted_endpoints,375
ldec_top,exceptions,21
ldec_top,hold_slack_ns,0.000131
ldec_top,max_delays_ns,17.778
ldec_top,period_ns,0.926
ldec_top,power_mw,164.786
ldec_top,setup_slack_ns,0.004674
ldec_top,synth_cells,27509
ldec_top,tile_cycles_at_32_macs,584187
ldec_top,timed_endpoints,33111
ldec_top,wire_length_um,866550
