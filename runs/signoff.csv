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
