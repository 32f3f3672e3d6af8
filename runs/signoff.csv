name,figure,value
iocu,bench_mem_cycles_per_line,3.128
iocu,bench_mem_cycles_per_line_at_limit,4
iocu,cell_area_um2,14077.1
iocu,core_area_um2,25685.7
iocu,die_area_um2,27119.2
iocu,hold_slack_ns,0.012065
iocu,period_ns,1.176
iocu,power_mw,46.4321
iocu,setup_slack_ns,0.08404
iocu,synth_cells,74622
iocu,wire_length_um,742497
