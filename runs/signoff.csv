name,figure,value
bbmux,bench_frame_interval_cycles,3637
bbmux,cell_area_um2,712567
bbmux,core_area_um2,5.59271e+06
bbmux,die_area_um2,1.08766e+07
bbmux,excepted_endpoints,15614
bbmux,exceptions,25
bbmux,hold_slack_ns,0.068301
bbmux,max_delays_ns,129.416
bbmux,multicycles,3
bbmux,period_ns,9.708
bbmux,power_mw,30.536
bbmux,setup_slack_ns,0.458815
bbmux,synth_cells,26467
bbmux,timed_endpoints,82488
bbmux,wire_length_um,3.96518e+06
bbmux-a1,bench_frame_interval_cycles,3637
bbmux-a1,cell_area_um2,712567
bbmux-a1,core_area_um2,5.59271e+06
bbmux-a1,die_area_um2,1.08766e+07
bbmux-a1,excepted_endpoints,15614
bbmux-a1,exceptions,25
bbmux-a1,hold_slack_ns,0.068301
bbmux-a1,max_delays_ns,129.416
bbmux-a1,multicycles,3
bbmux-a1,period_ns,9.708
bbmux-a1,power_mw,30.5363
bbmux-a1,setup_slack_ns,0.458815
bbmux-a1,synth_cells,26533
bbmux-a1,timed_endpoints,82488
bbmux-a1,wire_length_um,3.96652e+06
bbmux120,bench_frame_interval_cycles,3637
bbmux120,cell_area_um2,707656
bbmux120,core_area_um2,5.59271e+06
bbmux120,die_area_um2,1.08766e+07
bbmux120,excepted_endpoints,15616
bbmux120,exceptions,25
bbmux120,hold_slack_ns,0.043381
bbmux120,max_delays_ns,126.666
bbmux120,multicycles,3
bbmux120,period_ns,8.333
bbmux120,power_mw,35.1941
bbmux120,setup_slack_ns,0.202502
bbmux120,synth_cells,26160
bbmux120,timed_endpoints,82498
bbmux120,wire_length_um,3.84406e+06
