# Painswick-IOCU sign-off settings that both power modes share
design = "design.json"
# the constraint audit of the routed layout searches the paths of one port at a
# time, about 1.5 s an input in func (see runs/)
patience = 10

# the flow folder under build/ whose final layout is judged
[vars]
flow = "flow"

[files]
synth = "build/synth/iocu.v"
def = "build/$flow/results/asap7/iocu/base/6_final.def"
gds = "build/$flow/results/asap7/iocu/base/6_final.gds"


# SRAM macros: run-time views without internal and leakage power, so that the
# required figures of [power.macro_mw] are the only SRAM power
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/views/fakeregfile_128x64_SS.lib", typical = "build/views/fakeregfile_128x64_TT.lib", fast = "build/views/fakeregfile_128x64_FF.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/views/fakeregfile_64x64_SS.lib", typical = "build/views/fakeregfile_64x64_TT.lib", fast = "build/views/fakeregfile_64x64_FF.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lib = { slow = "build/views/fakeregfile_32x46_SS.lib", typical = "build/views/fakeregfile_32x46_TT.lib", fast = "build/views/fakeregfile_32x46_FF.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# outline frozen at the RTL freeze of the three-table architecture: die
# 209.79 x 139.86 um, core margin 2.16 um
[[goal]]
figure = "core_area_um2"
max = 27850

# intended structure of the final netlist
[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "a lock-up latch heads each scan chain, for hold on the shift path from its scan input under the stagger"

[[allow]]
what = "constant_output"
names = ["mem_awlen", "mem_awsize", "mem_awburst", "mem_arlen", "mem_arsize", "mem_arburst"]
reason = "the memory port moves only whole lines as INCR bursts of four 16-byte beats; the fields are kept so that the port is plain AXI4"

[[allow]]
what = "unread_input"
names = ["dma*_wlast"]
reason = "a DMA port counts the W beats of a burst from AWLEN, and WLAST is not checked"

# the only asynchronous input
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset synchronizer on core_clk"
