name,figure,value
iocu,bench_mem_cycles_per_line,3.064
iocu,bench_mem_cycles_per_line_at_limit,4
iocu,cell_area_um2,13955.1
iocu,core_area_um2,27849.4
iocu,die_area_um2,29341.2
iocu,excepted_endpoints,27888
iocu,exceptions,15
iocu,hold_slack_ns,0.012485
iocu,max_delays_ns,11.176
iocu,period_ns,1.176
iocu,power_mw,46.363
iocu,setup_slack_ns,0.133352
iocu,synth_cells,75593
iocu,timed_endpoints,81956
iocu,wire_length_um,742827
