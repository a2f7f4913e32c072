name,figure,value
rib_partition,bench_points_per_cycle,2.998
rib_partition,cell_area_um2,5504.53
rib_partition,core_area_um2,20424.1
rib_partition,die_area_um2,21681.9
rib_partition,excepted_endpoints,0
rib_partition,exceptions,6
rib_partition,hold_slack_ns,0.012279
rib_partition,period_ns,1
rib_partition,power_mw,26.1372
rib_partition,setup_slack_ns,0.034076
rib_partition,synth_cells,31624
rib_partition,timed_endpoints,38921
rib_partition,wire_length_um,225816
rib_partition-1100mhz,bench_points_per_cycle,2.731
rib_partition-1100mhz,cell_area_um2,5504.53
rib_partition-1100mhz,core_area_um2,20424.1
rib_partition-1100mhz,die_area_um2,21681.9
rib_partition-1100mhz,excepted_endpoints,0
rib_partition-1100mhz,exceptions,6
rib_partition-1100mhz,hold_slack_ns,0.012279
rib_partition-1100mhz,period_ns,0.909
rib_partition-1100mhz,power_mw,28.3391
rib_partition-1100mhz,setup_slack_ns,0.006076
rib_partition-1100mhz,synth_cells,31624
rib_partition-1100mhz,timed_endpoints,38921
rib_partition-1100mhz,wire_length_um,225816
rib_partition-eco1,bench_points_per_cycle,2.664
rib_partition-eco1,cell_area_um2,5437.95
rib_partition-eco1,core_area_um2,20424.1
rib_partition-eco1,die_area_um2,21681.9
rib_partition-eco1,excepted_endpoints,0
rib_partition-eco1,exceptions,6
rib_partition-eco1,hold_slack_ns,0.005647
rib_partition-eco1,period_ns,1
rib_partition-eco1,power_mw,25.5805
rib_partition-eco1,setup_slack_ns,0.050016
rib_partition-eco1,synth_cells,31268
rib_partition-eco1,timed_endpoints,38501
rib_partition-eco1,wire_length_um,223647
rib_partition-eco1-1100mhz,bench_points_per_cycle,2.664
rib_partition-eco1-1100mhz,cell_area_um2,5437.95
rib_partition-eco1-1100mhz,core_area_um2,20424.1
rib_partition-eco1-1100mhz,die_area_um2,21681.9
rib_partition-eco1-1100mhz,excepted_endpoints,0
rib_partition-eco1-1100mhz,exceptions,6
rib_partition-eco1-1100mhz,hold_slack_ns,0.005647
rib_partition-eco1-1100mhz,period_ns,0.909
rib_partition-eco1-1100mhz,power_mw,28.04
rib_partition-eco1-1100mhz,setup_slack_ns,0.022016
rib_partition-eco1-1100mhz,synth_cells,31268
rib_partition-eco1-1100mhz,timed_endpoints,38501
rib_partition-eco1-1100mhz,wire_length_um,223647
tarbert_rib,bench_points_per_cycle,2.998
tarbert_rib,cell_area_um2,4021.88
tarbert_rib,core_area_um2,104619
tarbert_rib,die_area_um2,117913
tarbert_rib,excepted_endpoints,25094
tarbert_rib,exceptions,27
tarbert_rib,hold_slack_ns,0.005439
tarbert_rib,max_delays_ns,1
tarbert_rib,multicycles,5
tarbert_rib,period_ns,1
tarbert_rib,power_mw,116.34
tarbert_rib,setup_slack_ns,0.10136
tarbert_rib,synth_cells,15234
tarbert_rib,timed_endpoints,53364
tarbert_rib,wire_length_um,355590
tarbert_rib-1100mhz,bench_points_per_cycle,2.731
tarbert_rib-1100mhz,cell_area_um2,4021.88
tarbert_rib-1100mhz,core_area_um2,104619
tarbert_rib-1100mhz,die_area_um2,117913
tarbert_rib-1100mhz,excepted_endpoints,25094
tarbert_rib-1100mhz,exceptions,27
tarbert_rib-1100mhz,hold_slack_ns,0.005439
tarbert_rib-1100mhz,max_delays_ns,1.909
tarbert_rib-1100mhz,multicycles,5
tarbert_rib-1100mhz,period_ns,0.909
tarbert_rib-1100mhz,power_mw,126.066
tarbert_rib-1100mhz,setup_slack_ns,0.01036
tarbert_rib-1100mhz,synth_cells,15234
tarbert_rib-1100mhz,timed_endpoints,53364
tarbert_rib-1100mhz,wire_length_um,355590
tarbert_rib-eco1,bench_points_per_cycle,2.664
tarbert_rib-eco1,cell_area_um2,3858.89
tarbert_rib-eco1,core_area_um2,104619
tarbert_rib-eco1,die_area_um2,117913
tarbert_rib-eco1,excepted_endpoints,25066
tarbert_rib-eco1,exceptions,27
tarbert_rib-eco1,hold_slack_ns,0.007383
tarbert_rib-eco1,max_delays_ns,1
tarbert_rib-eco1,multicycles,5
tarbert_rib-eco1,period_ns,1
tarbert_rib-eco1,power_mw,114.013
tarbert_rib-eco1,setup_slack_ns,0.113322
tarbert_rib-eco1,synth_cells,15627
tarbert_rib-eco1,timed_endpoints,53323
tarbert_rib-eco1,wire_length_um,356163
tarbert_rib-eco1-1100mhz,bench_points_per_cycle,2.664
tarbert_rib-eco1-1100mhz,cell_area_um2,3858.89
tarbert_rib-eco1-1100mhz,core_area_um2,104619
tarbert_rib-eco1-1100mhz,die_area_um2,117913
tarbert_rib-eco1-1100mhz,excepted_endpoints,25066
tarbert_rib-eco1-1100mhz,exceptions,27
tarbert_rib-eco1-1100mhz,hold_slack_ns,0.007383
tarbert_rib-eco1-1100mhz,max_delays_ns,1.909
tarbert_rib-eco1-1100mhz,multicycles,5
tarbert_rib-eco1-1100mhz,period_ns,0.909
tarbert_rib-eco1-1100mhz,power_mw,124.901
tarbert_rib-eco1-1100mhz,setup_slack_ns,0.022322
tarbert_rib-eco1-1100mhz,synth_cells,15627
tarbert_rib-eco1-1100mhz,timed_endpoints,53323
tarbert_rib-eco1-1100mhz,wire_length_um,356163
