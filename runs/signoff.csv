name,figure,value
rib_partition,bench_points_per_cycle,2.664
rib_partition,cell_area_um2,5271.14
rib_partition,core_area_um2,20424.1
rib_partition,die_area_um2,21681.9
rib_partition,excepted_endpoints,0
rib_partition,exceptions,6
rib_partition,hold_slack_ns,0.009427
rib_partition,period_ns,1
rib_partition,power_mw,25.3899
rib_partition,setup_slack_ns,0.02297
rib_partition,synth_cells,30935
rib_partition,timed_endpoints,38585
rib_partition,wire_length_um,223896
tarbert_rib,bench_points_per_cycle,2.664
tarbert_rib,cell_area_um2,3924.24
tarbert_rib,core_area_um2,104619
tarbert_rib,die_area_um2,117913
tarbert_rib,excepted_endpoints,25064
tarbert_rib,exceptions,27
tarbert_rib,hold_slack_ns,0.006859
tarbert_rib,max_delays_ns,1
tarbert_rib,multicycles,5
tarbert_rib,period_ns,1
tarbert_rib,power_mw,113.484
tarbert_rib,setup_slack_ns,0.071551
tarbert_rib,synth_cells,15564
tarbert_rib,timed_endpoints,53320
tarbert_rib,wire_length_um,356850
