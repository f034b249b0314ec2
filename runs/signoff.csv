name,figure,value
gubbio_zsu,bench_header_latency_cycles,31
gubbio_zsu,bench_lost_samples,0
gubbio_zsu,bench_occupancy_pct,70.59
gubbio_zsu,cell_area_um2,683531
gubbio_zsu,core_area_um2,3.11806e+06
gubbio_zsu,die_area_um2,3.19472e+06
gubbio_zsu,excepted_endpoints,300
gubbio_zsu,exceptions,16
gubbio_zsu,hold_slack_ns,0.074606
gubbio_zsu,max_delays_ns,22.5
gubbio_zsu,period_ns,12.5
gubbio_zsu,power_mw,119.092
gubbio_zsu,setup_slack_ns,0.899546
gubbio_zsu,synth_cells,36033
gubbio_zsu,timed_endpoints,110236
gubbio_zsu,wire_length_um,2.73222e+06
