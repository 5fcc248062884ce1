name,figure,value
splitter,bench_cycles,71122
splitter,bench_fallback_blocks,0
splitter,bench_held_starts,1
splitter,bench_pixels_per_kcycle,1457
splitter,bench_refills_at_cap,232
splitter,bench_rready_stall_cycles,0
splitter,cell_area_um2,24732.4
splitter,core_area_um2,107831
splitter,die_area_um2,110864
splitter,excepted_endpoints,70628
splitter,exceptions,21
splitter,hold_slack_ns,0.003538
splitter,max_delays_ns,12.4119
splitter,period_ns,0.6779
splitter,power_mw,375.262
splitter,setup_slack_ns,0.019331
splitter,synth_cells,125766
splitter,timed_endpoints,186245
splitter,wire_length_um,1.62233e+06
splitter_eco1,bench_cycles,71122
splitter_eco1,bench_fallback_blocks,0
splitter_eco1,bench_held_starts,1
splitter_eco1,bench_pixels_per_kcycle,1457
splitter_eco1,bench_refills_at_cap,232
splitter_eco1,bench_rready_stall_cycles,0
splitter_eco1,cell_area_um2,24821.9
splitter_eco1,core_area_um2,107831
splitter_eco1,die_area_um2,110864
splitter_eco1,excepted_endpoints,70658
splitter_eco1,exceptions,21
splitter_eco1,hold_slack_ns,0.004695
splitter_eco1,max_delays_ns,12.4119
splitter_eco1,period_ns,0.6779
splitter_eco1,power_mw,375.384
splitter_eco1,setup_slack_ns,0.02381
splitter_eco1,synth_cells,125367
splitter_eco1,timed_endpoints,186320
splitter_eco1,wire_length_um,1.62508e+06
splitter_eco2,bench_cycles,71122
splitter_eco2,bench_fallback_blocks,0
splitter_eco2,bench_held_starts,1
splitter_eco2,bench_pixels_per_kcycle,1457
splitter_eco2,bench_refills_at_cap,232
splitter_eco2,bench_rready_stall_cycles,0
splitter_eco2,cell_area_um2,24878.6
splitter_eco2,core_area_um2,107831
splitter_eco2,die_area_um2,110864
splitter_eco2,excepted_endpoints,70830
splitter_eco2,exceptions,21
splitter_eco2,hold_slack_ns,0.004695
splitter_eco2,max_delays_ns,12.4119
splitter_eco2,period_ns,0.6779
splitter_eco2,power_mw,375.447
splitter_eco2,setup_slack_ns,0.022162
splitter_eco2,synth_cells,125562
splitter_eco2,timed_endpoints,186648
splitter_eco2,wire_length_um,1.66814e+06
splitter_fast,bench_cycles,62806
splitter_fast,bench_fallback_blocks,0
splitter_fast,bench_held_starts,1
splitter_fast,bench_pixels_per_kcycle,1441
splitter_fast,bench_refills_at_cap,248
splitter_fast,bench_rready_stall_cycles,0
splitter_fast,cell_area_um2,25194
splitter_fast,core_area_um2,107831
splitter_fast,die_area_um2,110864
splitter_fast,excepted_endpoints,70628
splitter_fast,exceptions,21
splitter_fast,hold_slack_ns,0.006873
splitter_fast,max_delays_ns,12.359
splitter_fast,period_ns,0.625
splitter_fast,power_mw,400.693
splitter_fast,setup_slack_ns,0.014468
splitter_fast,synth_cells,125515
splitter_fast,timed_endpoints,186541
splitter_fast,wire_length_um,1.67872e+06
