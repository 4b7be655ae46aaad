name,figure,value
vdec_chip,bench_full_activity_ns,84677.6
vdec_chip,bench_lines_per_ms,45
vdec_chip,cell_area_um2,770884
vdec_chip,core_area_um2,2.70104e+06
vdec_chip,die_area_um2,5.81209e+06
vdec_chip,excepted_endpoints,10212
vdec_chip,exceptions,9
vdec_chip,hold_slack_ns,0.051341
vdec_chip,max_delays_ns,48.333
vdec_chip,period_ns,8.333
vdec_chip,power_mw,77.7147
vdec_chip,setup_slack_ns,0.058575
vdec_chip,synth_cells,41632
vdec_chip,timed_endpoints,48985
vdec_chip,wire_length_um,2.29189e+06
