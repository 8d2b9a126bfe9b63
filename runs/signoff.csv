name,figure,value
hbm_tag_ctrl,bench_cycles,5035
hbm_tag_ctrl,bench_hit_throughput,1
hbm_tag_ctrl,bench_miss_throughput,2
hbm_tag_ctrl,cell_area_um2,4640.57
hbm_tag_ctrl,core_area_um2,129602
hbm_tag_ctrl,die_area_um2,131426
hbm_tag_ctrl,excepted_endpoints,1904
hbm_tag_ctrl,exceptions,10
hbm_tag_ctrl,hold_slack_ns,0.007174
hbm_tag_ctrl,max_delays_ns,33.5
hbm_tag_ctrl,period_ns,1
hbm_tag_ctrl,power_mw,197.652
hbm_tag_ctrl,setup_slack_ns,0.005625
hbm_tag_ctrl,synth_cells,26922
hbm_tag_ctrl,timed_endpoints,40462
hbm_tag_ctrl,wire_length_um,321814
tag_partition,bench_cycles,5035
tag_partition,bench_hit_throughput,1
tag_partition,bench_miss_throughput,2
tag_partition,cell_area_um2,8914.02
tag_partition,core_area_um2,21573.7
tag_partition,die_area_um2,22212.9
tag_partition,excepted_endpoints,24
tag_partition,exceptions,6
tag_partition,hold_slack_ns,0.006326
tag_partition,max_delays_ns,12.9161
tag_partition,period_ns,1
tag_partition,power_mw,43.1925
tag_partition,setup_slack_ns,0.005509
tag_partition,synth_cells,46580
tag_partition,timed_endpoints,75125
tag_partition,wire_length_um,523577
