name,figure,value
iocu,bench_mem_cycles_per_line,3.128
iocu,bench_mem_cycles_per_line_at_limit,4
iocu,cell_area_um2,14128.9
iocu,core_area_um2,27849.4
iocu,die_area_um2,29341.2
iocu,hold_slack_ns,0.011933
iocu,period_ns,1.176
iocu,power_mw,46.2404
iocu,setup_slack_ns,0.13823
iocu,synth_cells,74622
iocu,wire_length_um,745662
