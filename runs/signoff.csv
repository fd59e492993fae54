name,figure,value
arabis_rng,bench_cycles,11891
arabis_rng,bench_record_latency_cycles,36
arabis_rng,bench_subcarriers_per_cycle,1
arabis_rng,bench_traffic_end_ns,11398.8
arabis_rng,bench_traffic_start_ns,1159.7
arabis_rng,cell_area_um2,14886.9
arabis_rng,core_area_um2,38071.4
arabis_rng,die_area_um2,39272.8
arabis_rng,excepted_endpoints,240
arabis_rng,exceptions,17
arabis_rng,hold_slack_ns,0.007694
arabis_rng,max_delays_ns,14.4444
arabis_rng,period_ns,0.888888
arabis_rng,power_mw,53.6934
arabis_rng,setup_slack_ns,0.033872
arabis_rng,synth_cells,109172
arabis_rng,timed_endpoints,49546
arabis_rng,wire_length_um,505079
arabis_rng-rev1_1,bench_cycles,11891
arabis_rng-rev1_1,bench_record_latency_cycles,36
arabis_rng-rev1_1,bench_subcarriers_per_cycle,1
arabis_rng-rev1_1,bench_traffic_end_ns,11398.8
arabis_rng-rev1_1,bench_traffic_start_ns,1159.7
arabis_rng-rev1_1,cell_area_um2,14789.6
arabis_rng-rev1_1,core_area_um2,38071.4
arabis_rng-rev1_1,die_area_um2,39272.8
arabis_rng-rev1_1,excepted_endpoints,242
arabis_rng-rev1_1,exceptions,17
arabis_rng-rev1_1,hold_slack_ns,0.008047
arabis_rng-rev1_1,max_delays_ns,14.4444
arabis_rng-rev1_1,period_ns,0.888888
arabis_rng-rev1_1,power_mw,53.4847
arabis_rng-rev1_1,setup_slack_ns,0.030683
arabis_rng-rev1_1,synth_cells,105560
arabis_rng-rev1_1,timed_endpoints,49538
arabis_rng-rev1_1,wire_length_um,507641
