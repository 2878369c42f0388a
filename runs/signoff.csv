name,figure,value
bfd,bench_codeword_cycles,379.31
bfd,bench_idle_end_ns,2386.82
bfd,bench_idle_start_ns,608.82
bfd,bench_lanes,64
bfd,cell_area_um2,8300
bfd,codeword_cycles_over_target,-66.69
bfd,core_area_um2,28170
bfd,die_area_um2,28904.3
bfd,excepted_endpoints,1224
bfd,exceptions,16
bfd,hold_slack_ns,-0.000116
bfd,max_delays_ns,0.889
bfd,period_ns,0.889
bfd,power_mw,76.9314
bfd,setup_slack_ns,-0.005348
bfd,synth_cells,64766
bfd,timed_endpoints,26809
bfd,wire_length_um,401460
