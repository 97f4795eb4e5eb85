name,figure,value
tile_cache,bench_ahb_data_phase_hclk,7
tile_cache,bench_ahb_error_last_edge_after_rst_n,3
tile_cache,bench_ahb_first_access_both_hclk,10
tile_cache,bench_ahb_first_access_hresetn_hclk,11
tile_cache,bench_ahb_first_access_rst_n_hclk,10
tile_cache,bench_cycles,6161
tile_cache,bench_first_beat_cycles,12
tile_cache,bench_in_rate_pct,100
tile_cache,bench_out_rate_pct,99.55
tile_cache,bench_steady_end_ns,2973.1
tile_cache,bench_steady_start_ns,1098.1
tile_cache,cell_area_um2,10747.6
tile_cache,core_area_um2,31472.3
tile_cache,die_area_um2,33051.1
tile_cache,excepted_endpoints,272
tile_cache,exceptions,26
tile_cache,hold_slack_ns,0.005134
tile_cache,max_delays_ns,0.9375
tile_cache,period_ns,0.9375
tile_cache,power_mw,96.2254
tile_cache,setup_slack_ns,0.010683
tile_cache,synth_cells,63801
tile_cache,timed_endpoints,51409
tile_cache,wire_length_um,803539
tile_cache_narrow,bench_ahb_data_phase_hclk,7
tile_cache_narrow,bench_ahb_error_last_edge_after_rst_n,3
tile_cache_narrow,bench_ahb_first_access_both_hclk,10
tile_cache_narrow,bench_ahb_first_access_hresetn_hclk,11
tile_cache_narrow,bench_ahb_first_access_rst_n_hclk,10
tile_cache_narrow,bench_cycles,6161
tile_cache_narrow,bench_first_beat_cycles,12
tile_cache_narrow,bench_in_rate_pct,100
tile_cache_narrow,bench_out_rate_pct,99.55
tile_cache_narrow,bench_steady_end_ns,2973.1
tile_cache_narrow,bench_steady_start_ns,1098.1
tile_cache_narrow,cell_area_um2,10586.8
tile_cache_narrow,core_area_um2,29822.5
tile_cache_narrow,die_area_um2,31352.8
tile_cache_narrow,excepted_endpoints,272
tile_cache_narrow,exceptions,26
tile_cache_narrow,hold_slack_ns,0.005765
tile_cache_narrow,max_delays_ns,0.9375
tile_cache_narrow,period_ns,0.9375
tile_cache_narrow,power_mw,95.9353
tile_cache_narrow,setup_slack_ns,0.002033
tile_cache_narrow,synth_cells,63801
tile_cache_narrow,timed_endpoints,51433
tile_cache_narrow,wire_length_um,746540
