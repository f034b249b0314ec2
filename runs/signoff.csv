name,figure,value
gubbio_zsu,bench_header_latency_cycles,31
gubbio_zsu,bench_lost_samples,0
gubbio_zsu,bench_occupancy_pct,70.59
gubbio_zsu,cell_area_um2,684116
gubbio_zsu,core_area_um2,3.11806e+06
gubbio_zsu,die_area_um2,3.19472e+06
gubbio_zsu,excepted_endpoints,206
gubbio_zsu,exceptions,16
gubbio_zsu,hold_slack_ns,0.125275
gubbio_zsu,max_delays_ns,22.5
gubbio_zsu,period_ns,12.5
gubbio_zsu,power_mw,116.235
gubbio_zsu,setup_slack_ns,2.73275
gubbio_zsu,synth_cells,35643
gubbio_zsu,timed_endpoints,109788
gubbio_zsu,wire_length_um,2.6607e+06
gubbio_zsu_100,bench_header_latency_cycles,31
gubbio_zsu_100,bench_lost_samples,0
gubbio_zsu_100,bench_occupancy_pct,70.59
gubbio_zsu_100,cell_area_um2,684116
gubbio_zsu_100,core_area_um2,3.11806e+06
gubbio_zsu_100,die_area_um2,3.19472e+06
gubbio_zsu_100,excepted_endpoints,206
gubbio_zsu_100,exceptions,16
gubbio_zsu_100,hold_slack_ns,0.125275
gubbio_zsu_100,max_delays_ns,17.5
gubbio_zsu_100,period_ns,10
gubbio_zsu_100,power_mw,136.156
gubbio_zsu_100,setup_slack_ns,0.232757
gubbio_zsu_100,synth_cells,35643
gubbio_zsu_100,timed_endpoints,109788
gubbio_zsu_100,wire_length_um,2.6607e+06
