name,figure,value
iocu,bench_mem_cycles_per_line,3.128
iocu,bench_mem_cycles_per_line_at_limit,4
iocu,cell_area_um2,14091.2
iocu,core_area_um2,25685.7
iocu,die_area_um2,27119.2
iocu,hold_slack_ns,0.011933
iocu,period_ns,1.176
iocu,power_mw,45.6612
iocu,setup_slack_ns,0.050399
iocu,synth_cells,74622
iocu,wire_length_um,730766
