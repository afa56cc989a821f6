name,figure,value
voq,bench_cycles,15749
voq,bench_grant_to_read_max_cycles,3
voq,bench_mem_read_frames_per_cycle,0.5003
voq,bench_mem_write_frames_per_cycle,0.5
voq,bench_port_cells_per_mac_cycle,1
voq,cell_area_um2,12333.2
voq,core_area_um2,149283
voq,die_area_um2,150958
voq,excepted_endpoints,3822
voq,exceptions,6
voq,hold_slack_ns,0.013634
voq,max_delays_ns,7.33335
voq,period_ns,0.8889
voq,power_mw,285.986
voq,setup_slack_ns,0.011184
voq,synth_cells,69778
voq,timed_endpoints,54562
voq,wire_length_um,1.14121e+06
voq_port,bench_cycles,15749
voq_port,bench_grant_to_read_max_cycles,3
voq_port,bench_mem_read_frames_per_cycle,0.5003
voq_port,bench_mem_write_frames_per_cycle,0.5
voq_port,bench_port_cells_per_mac_cycle,1
voq_port,cell_area_um2,5302.12
voq_port,core_area_um2,18726.6
voq_port,die_area_um2,19381.7
voq_port,excepted_endpoints,4922
voq_port,exceptions,7
voq_port,hold_slack_ns,0.005201
voq_port,max_delays_ns,7.33335
voq_port,period_ns,0.8889
voq_port,power_mw,54.4086
voq_port,setup_slack_ns,0.006839
voq_port,synth_cells,33583
voq_port,timed_endpoints,25807
voq_port,wire_length_um,416042
