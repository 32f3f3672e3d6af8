name,figure,value
iocu,bench_mem_cycles_per_line,3.947
iocu,bench_mem_cycles_per_line_at_limit,4.878
iocu,cell_area_um2,12871.4
iocu,core_area_um2,25685.7
iocu,die_area_um2,27119.2
iocu,hold_slack_ns,0.004222
iocu,period_ns,1.176
iocu,power_mw,44.3777
iocu,setup_slack_ns,0.132376
iocu,synth_cells,68775
iocu,wire_length_um,660373
