name,figure,value
tag_bank,bench_clean_1mb_cycles,4268
tag_bank,bench_lookup_interval_cycles,1
tag_bank,bench_lookup_latency_cycles,8
tag_bank,bench_tag_write_boundary_interval_cycles,3.883
tag_bank,bench_tag_write_interval_cycles,2
tag_bank,cell_area_um2,4378.18
tag_bank,core_area_um2,18568.9
tag_bank,die_area_um2,18678.7
tag_bank,excepted_endpoints,0
tag_bank,exceptions,3
tag_bank,hold_slack_ns,0.003057
tag_bank,period_ns,1
tag_bank,power_mw,54.5328
tag_bank,setup_slack_ns,-0.006441
tag_bank,synth_cells,28717
tag_bank,timed_endpoints,22466
tag_bank,wire_length_um,215909
