name,figure,value
ldec_lane,bench_lane_macs,32
ldec_lane,bench_symbol_write_latency,5
ldec_lane,bench_tile_cycles,571749
ldec_lane,bench_workload_end_ns,537717
ldec_lane,bench_workload_start_ns,8277
ldec_lane,cell_area_um2,6863.32
ldec_lane,core_area_um2,14374.7
ldec_lane,die_area_um2,14929.9
ldec_lane,excepted_endpoints,0
ldec_lane,exceptions,4
ldec_lane,hold_slack_ns,-0.017461
ldec_lane,period_ns,0.926
ldec_lane,power_mw,25.513
ldec_lane,setup_slack_ns,-0.053795
ldec_lane,synth_cells,41515
ldec_lane,timed_endpoints,28038
ldec_lane,wire_length_um,287317
ldec_recon,bench_lane_macs,32
ldec_recon,bench_symbol_write_latency,5
ldec_recon,bench_tile_cycles,571749
ldec_recon,bench_workload_end_ns,537717
ldec_recon,bench_workload_start_ns,8277
ldec_recon,cell_area_um2,5729.39
ldec_recon,core_area_um2,8869.42
ldec_recon,die_area_um2,9317.76
ldec_recon,excepted_endpoints,0
ldec_recon,exceptions,4
ldec_recon,hold_slack_ns,0.006939
ldec_recon,period_ns,0.926
ldec_recon,power_mw,5.0279
ldec_recon,setup_slack_ns,-0.003346
ldec_recon,synth_cells,34369
ldec_recon,timed_endpoints,20862
ldec_recon,wire_length_um,240403
