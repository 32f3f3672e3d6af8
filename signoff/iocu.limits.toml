# Painswick-IOCU: the specification's sign-off limits for the block iocu

kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells; this is a ceiling at twice that
cells = 96000

[limits]
# 3% of each rail at 1.25 times the peak of each mode; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM figures for IR analysis, in both modes
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeregfile_64x64 = 2.0
fakeregfile_32x46 = 2.0

# core_clk: 850 MHz at SS 0.63 V 100 C, setup and hold also at FF
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan_clk and the four stagger group clocks, test only
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# DMA ports 0 to 5, the I/O fabric is adjacent
[[timing.port]]
name = ["dma*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# coherent bus to the eight cores, across the die
[[timing.port]]
name = ["cbus*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# memory port
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# in shift every data pin is a tester pin at 100 MHz, scan pins included
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# clocks, reset, and the scan pins in func: drive and load only
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# one 64-byte line every four cycles through the memory port, from the workload run
[[goal]]
figure = "bench_mem_cycles_per_line"
max = 4.0

# the same rate at the longest round trip under four cycles per tracker entry
# (4 x depth - 1), from the line FIGURE mem_cycles_per_line_at_limit
[[goal]]
figure = "bench_mem_cycles_per_line_at_limit"
max = 4.0

# outline fixed from 56% utilization at the RTL freeze of the three-table
# architecture, width 1.5 x height, height rounded up to 0.54 um: die
# 209.79 x 139.86 um; the range also admits 0.54 um less (208.98 x 139.32 um)
[[goal]]
figure = "die_area_um2"
min = 29100
max = 29400
