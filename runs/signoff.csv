name,figure,value
prc,bench_cycles,56643
prc,bench_cycles_per_re,8
prc,bench_latency_cycles,19
prc,bench_window_end_ns,36696.4
prc,bench_window_start_ns,4081.71
prc,cell_area_um2,13168.7
prc,core_area_um2,33213.5
prc,die_area_um2,34820.3
prc,excepted_endpoints,500
prc,exceptions,15
prc,hold_slack_ns,0.001307
prc,max_delays_ns,8.848
prc,period_ns,0.709
prc,power_mw,107.931
prc,setup_slack_ns,0.021227
prc,synth_cells,72004
prc,timed_endpoints,73834
prc,wire_length_um,502099
prc-1500,bench_cycles,56671
prc-1500,bench_cycles_per_re,8
prc-1500,bench_latency_cycles,19
prc-1500,bench_window_end_ns,34488.8
prc-1500,bench_window_start_ns,3852.14
prc-1500,cell_area_um2,13468.6
prc-1500,core_area_um2,33213.5
prc-1500,die_area_um2,34820.3
prc-1500,excepted_endpoints,504
prc-1500,exceptions,15
prc-1500,hold_slack_ns,0.000963
prc-1500,max_delays_ns,8.762
prc-1500,period_ns,0.666
prc-1500,power_mw,116.662
prc-1500,setup_slack_ns,0.026234
prc-1500,synth_cells,73497
prc-1500,timed_endpoints,73850
prc-1500,wire_length_um,514880
prc-1500-metal,bench_cycles,56671
prc-1500-metal,bench_cycles_per_re,8
prc-1500-metal,bench_latency_cycles,19
prc-1500-metal,bench_window_end_ns,34488.8
prc-1500-metal,bench_window_start_ns,3852.14
prc-1500-metal,cell_area_um2,13684.6
prc-1500-metal,core_area_um2,33213.5
prc-1500-metal,die_area_um2,34820.3
prc-1500-metal,excepted_endpoints,504
prc-1500-metal,exceptions,15
prc-1500-metal,hold_slack_ns,0.001482
prc-1500-metal,max_delays_ns,8.762
prc-1500-metal,period_ns,0.666
prc-1500-metal,power_mw,117.182
prc-1500-metal,setup_slack_ns,0.023601
prc-1500-metal,synth_cells,73424
prc-1500-metal,timed_endpoints,73850
prc-1500-metal,wire_length_um,529553
prc-eco,bench_cycles,56643
prc-eco,bench_cycles_per_re,8
prc-eco,bench_latency_cycles,19
prc-eco,bench_window_end_ns,36696.4
prc-eco,bench_window_start_ns,4081.71
prc-eco,cell_area_um2,13173.2
prc-eco,core_area_um2,33213.5
prc-eco,die_area_um2,34820.3
prc-eco,excepted_endpoints,504
prc-eco,exceptions,15
prc-eco,hold_slack_ns,0.001313
prc-eco,max_delays_ns,8.848
prc-eco,period_ns,0.709
prc-eco,power_mw,107.934
prc-eco,setup_slack_ns,0.020112
prc-eco,synth_cells,71760
prc-eco,timed_endpoints,73850
prc-eco,wire_length_um,502373
prc-tall,bench_cycles,56643
prc-tall,bench_cycles_per_re,8
prc-tall,bench_latency_cycles,19
prc-tall,bench_window_end_ns,36696.4
prc-tall,bench_window_start_ns,4081.71
prc-tall,cell_area_um2,13158.9
prc-tall,core_area_um2,33144.4
prc-tall,core_height_to_width,1.2973
prc-tall,die_area_um2,34749.4
prc-tall,excepted_endpoints,504
prc-tall,exceptions,15
prc-tall,hold_slack_ns,0.001947
prc-tall,max_delays_ns,8.848
prc-tall,period_ns,0.709
prc-tall,power_mw,108.099
prc-tall,setup_slack_ns,0.016331
prc-tall,synth_cells,71999
prc-tall,timed_endpoints,73850
prc-tall,wire_length_um,491656
prc-wide,bench_cycles,56643
prc-wide,bench_cycles_per_re,8
prc-wide,bench_latency_cycles,19
prc-wide,bench_window_end_ns,36696.4
prc-wide,bench_window_start_ns,4081.71
prc-wide,cell_area_um2,13114.1
prc-wide,core_area_um2,33213.5
prc-wide,die_area_um2,34820.3
prc-wide,excepted_endpoints,504
prc-wide,exceptions,15
prc-wide,hold_slack_ns,0.002256
prc-wide,max_delays_ns,8.848
prc-wide,period_ns,0.709
prc-wide,power_mw,107.932
prc-wide,setup_slack_ns,0.025343
prc-wide,synth_cells,71668
prc-wide,timed_endpoints,73850
prc-wide,wire_length_um,530744
