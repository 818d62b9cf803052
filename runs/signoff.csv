name,figure,value
opu_cluster,bench_cycles,2713
opu_cluster,bench_norm_to_clip_cycles,44
opu_cluster,bench_pass1_rate,1
opu_cluster,bench_pass2_rate,1
opu_cluster,bench_virus_end_ns,2330.32
opu_cluster,bench_virus_start_ns,1193.77
opu_cluster,cell_area_um2,8871.04
opu_cluster,core_area_um2,280001
opu_cluster,die_area_um2,282508
opu_cluster,excepted_endpoints,712
opu_cluster,exceptions,17
opu_cluster,hold_slack_ns,-0.044935
opu_cluster,max_delays_ns,11.111
opu_cluster,period_ns,1.111
opu_cluster,power_mw,478.649
opu_cluster,setup_slack_ns,-0.188143
opu_cluster,synth_cells,32819
opu_cluster,timed_endpoints,88872
opu_cluster,wire_length_um,1.13088e+06
opu_part,bench_cycles,2716
opu_part,bench_norm_to_clip_cycles,45
opu_part,bench_pass1_rate,1
opu_part,bench_pass2_rate,1
opu_part,bench_virus_end_ns,2331.43
opu_part,bench_virus_start_ns,1194.88
opu_part,cell_area_um2,10544.6
opu_part,core_area_um2,23967.3
opu_part,die_area_um2,24654.3
opu_part,excepted_endpoints,634
opu_part,exceptions,13
opu_part,hold_slack_ns,0.008529
opu_part,multicycles,3
opu_part,period_ns,1.111
opu_part,power_mw,56.5074
opu_part,setup_slack_ns,0.016039
opu_part,synth_cells,70884
opu_part,timed_endpoints,67248
opu_part,wire_length_um,350759
