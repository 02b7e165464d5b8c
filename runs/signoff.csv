name,figure,value
slc_tag_engine,bench_clean_1mb_cycles,4271
slc_tag_engine,bench_lookup_interval_cycles,1
slc_tag_engine,bench_lookup_latency_cycles,8
slc_tag_engine,bench_tag_write_boundary_interval_cycles,3.801
slc_tag_engine,bench_tag_write_interval_cycles,2
slc_tag_engine,cell_area_um2,6943.16
slc_tag_engine,core_area_um2,137183
slc_tag_engine,die_area_um2,137466
slc_tag_engine,excepted_endpoints,4892
slc_tag_engine,exceptions,10
slc_tag_engine,hold_slack_ns,0.006035
slc_tag_engine,max_delays_ns,1
slc_tag_engine,period_ns,1
slc_tag_engine,power_mw,250.988
slc_tag_engine,setup_slack_ns,0.017112
slc_tag_engine,synth_cells,40651
slc_tag_engine,timed_endpoints,30254
slc_tag_engine,top_aspect_ratio,2
slc_tag_engine,wire_length_um,709982
tag_bank,bench_clean_1mb_cycles,4271
tag_bank,bench_lookup_interval_cycles,1
tag_bank,bench_lookup_latency_cycles,8
tag_bank,bench_tag_write_boundary_interval_cycles,3.801
tag_bank,bench_tag_write_interval_cycles,2
tag_bank,cell_area_um2,4423.62
tag_bank,core_area_um2,18568.9
tag_bank,die_area_um2,18678.7
tag_bank,excepted_endpoints,0
tag_bank,exceptions,3
tag_bank,hold_slack_ns,0.005039
tag_bank,period_ns,1
tag_bank,power_mw,55.8116
tag_bank,setup_slack_ns,0.019
tag_bank,synth_cells,28846
tag_bank,timed_endpoints,22478
tag_bank,wire_length_um,218123
