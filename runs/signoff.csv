name,figure,value
gubbio_zsu,bench_header_latency_cycles,31
gubbio_zsu,bench_lost_samples,0
gubbio_zsu,bench_occupancy_pct,70.59
gubbio_zsu,cell_area_um2,716702
gubbio_zsu,core_area_um2,3.11806e+06
gubbio_zsu,die_area_um2,3.19472e+06
gubbio_zsu,excepted_endpoints,300
gubbio_zsu,exceptions,15
gubbio_zsu,hold_slack_ns,0.098048
gubbio_zsu,max_delays_ns,22.5
gubbio_zsu,period_ns,12.5
gubbio_zsu,power_mw,134.88
gubbio_zsu,setup_slack_ns,0.647516
gubbio_zsu,synth_cells,39687
gubbio_zsu,timed_endpoints,108793
gubbio_zsu,wire_length_um,2.64985e+06
