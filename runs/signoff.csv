name,figure,value
tag_bank,bench_clean_1mb_cycles,4268
tag_bank,bench_lookup_interval_cycles,1
tag_bank,bench_lookup_latency_cycles,8
tag_bank,bench_tag_write_boundary_interval_cycles,3.883
tag_bank,bench_tag_write_interval_cycles,2
tag_bank,cell_area_um2,4383.77
tag_bank,core_area_um2,18608.3
tag_bank,die_area_um2,18718.4
tag_bank,excepted_endpoints,0
tag_bank,exceptions,3
tag_bank,hold_slack_ns,0.002445
tag_bank,period_ns,1
tag_bank,power_mw,54.5428
tag_bank,setup_slack_ns,0.028356
tag_bank,synth_cells,28726
tag_bank,timed_endpoints,22478
tag_bank,wire_length_um,216785
