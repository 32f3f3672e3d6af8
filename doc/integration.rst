Painswick-IOCU integration notes
================================

The IOCU is delivered as one hard block, ``iocu``, of 209.79 x 139.86 um in
ASAP7, with 4,482 signal pins on its four edges, one functional clock
(``core_clk``, 850 MHz), a scan clock for shift, one reset and eight SRAM
macros inside. What it does at its pins is given in the interface
specification, and its floorplan and clocking in the specification. Here we
describe what the chip has to provide around it.

The block is not signed off, and its open items stand in
``signoff/pending``. Each figure below names the run that made it, and the
runs are recorded in ``runs/``. The layout is that of run r11, which built
the RTL of commit de04e62 (tracker depth 24) with the floorplan of commit
c45a19b to GDS, and the figures read from its final DEF are marked "r11
layout". ``make handoff`` wrote the hand-off views from that layout, and the
checks of the views (``make check-views``, section Checks of the views) ran
on them, so their figures are marked "r11 views". The figures are kept in
tables so that a new layout replaces them in one place.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff``.

=========================== ===============================================================
file                        contents
=========================== ===============================================================
``iocu.gds``                final layout, the SRAMs as empty instances of the kit's masters
``iocu.lef``                abstract with outline, pins, supply pins and obstructions
``iocu_<corner>.lib``       timing model at SS, TT or FF, ``func`` mode only, each corner
                            written in a session of its own
``iocu.v``                  final netlist, with scan chains, clock trees and repair cells
``iocu.spef``               parasitics extracted from the final layout
``iocu_<mode>.sdc``         constraints of ``func`` and ``shift``, resolved on the final
                            layout so that they need no other file
``iocu_scan_chains.txt``    chain and group order, each chain from its lock-up latch
``ir_<mode>.png``           static IR drop maps of both modes
=========================== ===============================================================

The IR maps are drawn from the IR runs of the two sign-off runs (r11).

Our own constraints in ``constraints/`` count the port budgets from the mean
clock arrival at the registers, which a helper of the sign-off command works
out in the timing session. The hand-off constraints are written from a timing
session of the final layout with its extracted parasitics (``make handoff``,
or ``make handoff-sdc`` for them alone). Our constraints count each budget
from the register nearest the mean arrival, which they pick anew at each
corner. A first session at FF records how far each register's early and late
arrivals lie from those of the FF pick, and the session at SS writes the file
with the register nearest both picks. Each budget names one register as a plain reference pin, so
the files read in any SDC timer without our tools. They hold plain SDC
commands, one to a line, with the ports of each interface in one list and
whole buses written as ``NAME[*]``. Their first line says that they are
generated and by which script. In ``shift`` the file also disables, by name,
the pins of the logic that leads only to checks that are idle while
``scan_en`` is 1 (the scan flops' D pins, the clock gates' enables and the
SRAMs' inputs), so that the timer passes one path through that logic (run
r13). Those names hold for this netlist only. For r11 they were written from the r11
layout by ``make handoff-sdc``, which ``make signoff`` runs beside the
sign-off runs, and the figures below that name them come from those files.

Pins
----

Every signal pin is a rectangle at the die edge on one of two layers per
edge, M5 and M7 on the north and south edges and M4 and M6 on the east and
west edges. The pins of each interface keep to their own stretch of the edge,
and no pin lies within 3 um of a corner.

====== ================================================ ======= ====================
edge   interfaces, in order                             pins    layers (r11 layout)
====== ================================================ ======= ====================
north  cores 0 to 3, shared ``cbus_`` outputs,           1,556   M5 894, M7 662
       cores 4 to 7, west to east
south  DMA ports 0 to 3, west to east, none under the   1,640   M5 955, M7 685
       write-data SRAMs
west   DMA port 4, then clock, reset and scan, then     872     M4 511, M6 361
       DMA port 5, south to north
east   memory port                                      414     M4 238, M6 176
====== ================================================ ======= ====================

Stretches along each edge, in um from the west end (north and south edges) or
from the south end (east and west edges), r11 layout:

=============== ================ =============== ================
group           stretch          group           stretch
=============== ================ =============== ================
``cbus0_``      14.0 to 25.1     ``dma0_``       3.1 to 44.7
``cbus1_``      33.8 to 47.2     ``dma1_``       44.8 to 86.5
``cbus2_``      59.0 to 69.4     ``dma2_``       86.7 to 128.3
``cbus3_``      69.4 to 91.5     ``dma3_``       165.0 to 206.6
``cbus_``       91.6 to 118.2    ``dma4_``       3.1 to 65.9
``cbus4_``      118.3 to 140.4   ``scan_in``     66.0 to 69.6
``cbus5_``      140.4 to 158.9   clock, reset,   69.6 to 70.2
                                 ``scan_en``,
                                 ``scan_clk``
``cbus6_``      162.5 to 171.8   ``scan_out``    70.3 to 73.9
``cbus7_``      184.7 to 193.9   ``dma5_``       73.9 to 136.6
``mem_``        22.3 to 130.8
=============== ================ =============== ================

``core_clk`` is on M4 at 70.19 um on the west edge (r11 layout), about the
middle of it, and the clock root sits at the middle of the die.

Clocks
------

``core_clk`` enters at its pin and reaches the clock root in the middle of the
die, which passes it to four group trees. In ``func`` the four trees are
balanced to each other like a single tree. All three figures below come
from the extracted SPEF of the final layout, the stagger with the 5% early
and late derates.

====================================================== ========== ========== ======
figure                                                 SS         FF         run
====================================================== ========== ========== ======
mean insertion delay, ``core_clk`` pin to registers    330.2 ps   189.0 ps   r11
skew over the whole domain                             34.0 ps    21.6 ps    r11
smallest stagger of adjacent groups in ``shift``       715 ps     374 ps     r11
====================================================== ========== ========== ======

The smallest stagger lies between groups 2 and 3 at both corners.

The port budgets count from the mean clock arrival at the block's registers,
not from the pin. The chip's tree must therefore bring ``core_clk`` to the
block pin one mean insertion delay ahead of the chip registers that talk to
the block, so that both ends of every port path clock together. The Liberty
model starts its arcs at the block pin and carries the block's tree inside
them, and gives its insertion delay as its minimum and maximum clock tree
path.

Time the model with propagated clocks. With an ideal clock OpenSTA takes the
model's clock tree path off every arc (the line "macro clock tree delay" in
its reports), which times the block's registers as if their own tree had no
delay.

The four group roots are ``u_clock_root.u_group0_root`` to
``u_group3_root``, each an AO22 that passes ``core_clk`` while ``scan_en`` is
0 and a delayed ``scan_clk`` while it is 1. The delay is a line of 54 hold
buffers (``HB4xp67``) with a tap after every 18, and group g takes the tap
after g steps. So in ``shift`` group g shifts g steps after group 0, and the
edges of adjacent groups must be at least 300 ps apart at the flops at both
corners. The constraints take ``core_clk`` as held low while ``scan_en`` is 1,
and ``scan_clk`` as held low while it is 0.

Port budgets
------------

Every port is registered inside the block, and no path runs from an input to
an output. The constraints give each interface a budget on the chip's side of
the path, as an input delay from 0 to the budget and an output delay from 0
to the budget, both counted from the mean register arrival above.

=============== ========= ================== =========
interface       budget    driver at inputs   load
=============== ========= ================== =========
DMA ports       530 ps    ``BUFx4``          4 fF
coherent bus    590 ps    ``BUFx4``          8 fF
memory port     470 ps    ``BUFx4``          4 fF
=============== ========= ================== =========

The clock has 35 ps of setup and 8 ps of hold uncertainty, and every delay
carries 5% OCV. So an input on the coherent bus may reach the pin at most
590 ps after the block's registers see ``core_clk``, and must not change
before they see it.

In the hand-off constraints each budget counts from one register's clock pin,
the one whose early and late arrivals lie nearest those of the register that
our constraints pick at SS and at FF (the largest of its four offsets is the
smallest). The timer takes that pin's late arrival for setup and its early
arrival for hold. Because the reference pins
lie inside the block, these files time the flat block (final netlist and
SPEF). The Liberty model counts from the block pin instead, as described under
Clocks.

========= =============== ==============================================================
mode      clock           reference pin (r11)
========= =============== ==============================================================
``func``  ``core_clk``    ``u_dma_port4.aw_spare[1]$_DFFE_PP_/CLK``
``shift`` ``scan_group0`` ``u_dma_port1.write_data_done[3]$_DFFE_PP_/CLK``
``shift`` ``scan_group1`` ``u_dma_port5.w_spare[96]$_DFFE_PP_/CLK``
``shift`` ``scan_group2`` ``u_mem_port.mem_awaddr[19]$_DFFE_PP_/CLK``
``shift`` ``scan_group3`` ``u_dma_port3.walk_line[15]$_DFFE_PP_/CLK``
========= =============== ==============================================================

In r11 their early and late arrivals lie within 1.08 ps of those of our own
picks at SS and FF (``core_clk`` 1.08 ps at SS and 0.38 ps at FF, the group
clocks 0.67 ps or less).

``scan_in`` and ``scan_out`` have no budget in ``func``, where ``scan_in`` is
held at 0 and nothing samples ``scan_out``. The model still gives
``scan_out`` a clock-to-output arc from ``core_clk``, because the model writer
leaves out exceptions given with ``-through`` or ``-to``. The chip's ``func``
constraints should declare the paths to ``scan_out`` false, as ours do.

Each clock-to-output arc of the model appears twice, the early times in the
group with ``sdf_cond : "1'b1"`` and the late times in the other. A timer must
take the earlier for hold and the later for setup, as OpenSTA does.

Reset
-----

``core_rst_n`` is active low. It is asserted asynchronously at the pin, must
stay low for at least two rising edges of ``core_clk``, and is released
through the two-flop synchronizer ``u_reset_sync``. Every other flop resets
synchronously, because the kit has no scan flop with an asynchronous
reset, so ``core_clk`` must run during reset. The constraints bound the wire
from the pin to the synchronizer by one period and drop its hold check, and
the chip should treat the pin as asynchronous in the same way.

``core_rst_n`` is also the reset of the DMA masters, the memory controller's
port and the cores' bus interfaces, as ARESETn is for both ends of an AXI link,
so nothing is left outstanding on any side. This needs the minimum low time,
because the units enter reset only at the second rising edge after the pin
falls. After a shorter pulse the ports still drive their old ready and valid
outputs while the memory controller and the DMA masters have already left
reset. Let edge 0 be the first rising edge of ``core_clk`` with ``core_rst_n``
high.

=============== ===================================================================
interface       what it sees
=============== ===================================================================
DMA ports       every READY and VALID low from the second rising edge after
                ``core_rst_n`` falls until edge 4. An AR or AW offered during
                reset is taken in the cycle that starts at edge 4.
memory port     every VALID low, and ``mem_rready`` and ``mem_bready`` low, over the
                same cycles. From edge 4 on ``mem_rready`` and ``mem_bready`` are 1.
coherent bus    ``snoop_valid``, ``resp_valid``, ``pull_valid``, ``fill_valid`` and
                every ``req_credit`` low over the same cycles. A core leaves reset
                with no credits, receives one in each of the cycles that start at
                edges 4 and 5, and may send its first request in the cycle after
                its first credit.
configuration   every register back to its reset value. The SRAM contents stay,
                and no row is read before it is written.
=============== ===================================================================

The testbench's reset run asserts reset in mid-traffic, holds it for three
and for six cycles, and checks the first access on every port at edge 4. It
passes in sign-off's bench run (r11).

Scan
----

The block has full scan in 24 chains of flops that each invert (``SDFHx1``,
which has only QN). Each chain starts at a lock-up latch (``DLLx1``, clocked
from group root 0), and no chain crosses a group.

========= =========== ======================= ======================== ===========
group     chains      lengths (flops)         pins                     inverts
========= =========== ======================= ======================== ===========
0         0 to 5      801, chains 0 and 1     ``scan_in[5:0]``,        all but 0
                      802                     ``scan_out[5:0]``        and 1
1         6 to 11     801, chain 6 802        bits 11 to 6             all but 6
2         12 to 17    801, chain 12 802       bits 17 to 12            all but 12
3         18 to 23    801, chain 18 802       bits 23 to 18            all but 18
========= =========== ======================= ======================== ===========

Chain lengths are from the chain file of the r11 layout. The groups hold
4,808, 4,807, 4,807 and 4,807 of the 19,229 scan flops, a quarter each. A
chain of odd length returns its data inverted at ``scan_out``, so the test
program expects the complement of what it shifted into the 19 chains of 801
flops, and the same data from chains 0, 1, 6, 12 and 18.
The order of every chain, flop by flop, is in ``iocu_scan_chains.txt``.

The test protocol:

1. Stop both clocks, with ``core_clk`` and ``scan_clk`` low.
2. Set ``scan_en`` to 1. It must only change while both clocks are stopped.
3. Shift on ``scan_clk`` at up to 100 MHz, with ``scan_en`` held at 1 through
   the whole shift. While ``scan_en`` is 1 every SRAM has its read and write
   enables held low.
4. Stop ``scan_clk``, set ``scan_en`` to 0, and capture on ``core_clk``.
5. Functional use after test starts with a reset, because shift leaves the
   flops as shifted.

The test program must keep to steps 2 and 3, because ``iocu_shift.sdc``
rests on them. It declares hold false between the four group clocks, and it
leaves untimed the functional inputs of the scan flops, the clock gates'
enables and the SRAMs' inputs, which only matter while ``scan_en`` is 0. The
testbench asserts both steps in every run that shifts.

In ``shift`` every data pin is a tester pin. Inputs may change from the
``scan_clk`` edge to 3 ns after it, and outputs are valid from 3 ns before the
next edge until that edge, counted from the mean arrival of the group clock
that the pin's registers use (group 0 for ``scan_in``). The tester launches
``scan_in`` at the rising edge, and the lock-up latch passes it on at the
falling edge, so there is no hold race at the scan pins. In ``shift`` hold has
+31.8 ps at SS and +11.9 ps at FF, and setup +1,731.6 ps at SS (r11). The Liberty
model has no ``shift`` arcs, so shift at the chip is timed on the flat netlist
with ``iocu_shift.sdc``.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``. Its mesh ends in vertical M9
straps over horizontal M8 straps, and the straps of both layers are the supply
pins of the LEF. The IR analysis feeds the grid from bumps on a 50 um pitch, alternating VDD and
VSS along rows and columns and centred on the block, six of each rail. Each
bump feeds the M9 straps of its own net under a 20 um square landing.

============ ============ ============ ============ ============
y (um)       x 29.895     x 79.895     x 129.895    x 179.895
============ ============ ============ ============ ============
119.93       VDD          VSS          VDD          VSS
69.93        VSS          VDD          VSS          VDD
19.93        VDD          VSS          VDD          VSS
============ ============ ============ ============ ============

Coordinates are from the block's lower-left corner, for the outline of r11.
The chip's bumps must sit at these places for the block's drop to hold.

The limit is 3% of each rail at 1.25 times the peak of each mode. Static drop
scales with current, so sign-off judges 2.4% at the peak itself. The block's
share of the 3% is its own drop at 1.25 times the peak, and what is left
belongs to the chip's levels, since their drops add. The table gives the figures of r11 on the 0.7 V rail of the IR run.

============================= ================ ================
figure (r11)                  functional peak  shift peak
============================= ================ ================
power                         46.24 mW         28.51 mW
of which SRAMs                20.87 mW         20.00 mW
of which clock                7.44 mW          1.44 mW
current, power / 0.7 V        66.1 mA          40.7 mA
IR drop, VDD and VSS          1.259%, 1.164%   1.148%, 1.090%
drop at 1.25 x peak, VDD      1.57%            1.44%
share of the 3%, VDD          52%              48%
share of the 3%, VSS          49%              45%
============================= ================ ================

The functional peak is the throughput workload (all DMA ports at full rate and
every core requesting each cycle), and the shift peak random data in all
chains at 100 MHz. In r11 both peaks of drop lie at the low byte-mask SRAM in
the middle of the die, and the chip's levels may drop at most 1.43% of VDD
(about 10 mV) at 1.25 times the functional peak.

SRAM macros
-----------

The eight macros are ASAP7 register files with one read and one write port,
in pairs that split a row into two halves. In three pairs the halves stand
back to back, and their pins face outward to the logic on either side. Both
halves of the write-data pair face west, 14.5 um apart, so each takes its
write data at its own pin edge.

============================== ====================== =================== ===================== =============
instance (``u_data_path.``)    master                 buffer              lower-left corner     orientation
============================== ====================== =================== ===================== =============
``u_buffer_high.u_macro``      ``fakeregfile_128x64`` write data          131.112, 12.960       N
``u_buffer_low.u_macro``       ``fakeregfile_128x64`` write data          153.954, 12.960       N
``u_return_high.u_macro``      ``fakeregfile_128x64`` read return         162.216, 59.712       N
``u_return_low.u_macro``       ``fakeregfile_128x64`` read return         170.738, 59.712       FN
``u_slot_high.u_macro``        ``fakeregfile_64x64``  intervention lines  96.552, 85.344        N
``u_slot_low.u_macro``         ``fakeregfile_64x64``  intervention lines  105.074, 85.344       FN
``u_mask_high.u_macro``        ``fakeregfile_32x46``  byte masks          98.712, 54.576        N
``u_mask_low.u_macro``         ``fakeregfile_32x46``  byte masks          104.954, 54.576       FN
============================== ====================== =================== ===================== =============

Places in um from the block's lower-left corner, in the final layout of r11.

The kit gives these macros a typical-only Liberty (0.7 V, 25 C). Sign-off uses
it at every corner with a 10% derate on the macro arcs, late for setup and
early for hold. Their internal and leakage power is not computed but
assigned, as the requirements give it for IR analysis (3 mW per 128x64, 2 mW
per 64x64 and per 32x46, 20 mW in all). Every figure that rests on these
models is an estimate:

* the block's internal slacks at every corner, such as the ``shift`` slacks
  of r11 quoted above,
* the power of both modes, the IR drop and the IR maps, and so the block's
  share of the 3%.

Of the hand-off views, the IR maps rest on the assigned power and the
Liberty models' minimum period on the typical timing view. The LEF, the GDS,
the netlist, the SPEF and the constraints do not rest on these models. No
port path starts or ends at an SRAM (OpenSTA on the flat block of the r09
views at SS, whose netlist before layout is the one of r10), so the port arcs of the Liberty models rest on no SRAM arc.

Layers and keep-outs
--------------------

Inside the block signals route on M1 to M7 only, and M8 and M9 carry power
only. The LEF obstructs M1 to M7 over the whole outline, so the chip routes
no signal across the block and reaches every pin from outside the outline.
It also obstructs the threshold-voltage implant layers.

Above M7 the LEF holds only the supply mesh, and every strap of it is a
supply pin. ``VDD`` has 25 horizontal M8 straps and 38 vertical M9 straps,
and ``VSS`` has 25 and 38 (r11 layout). The chip can therefore join its grid
to the block on M8 or M9.

Inside the block every macro has a halo of 2.16 um in x and 1.08 um in y, and
the rows start 2.16 um inside the outline on every side. The project sets no
keep-out around the block beyond its outline.

Checks of the views
-------------------

``make check-views`` runs three checks on the views in ``build/handoff``, and
``make check-views-fails`` shows that each fails on a bad input.

The LEF check (``scripts/check_lef.tcl``) reads the LEF beside the final DEF
and compares the size, every signal pin by name, edge, layer and shape, the
supply pins, and the layers of the obstructions and of every pin above M7.
The model check (``scripts/port_timing.tcl`` and ``scripts/check_model.tcl``)
times the flat block, the final netlist with its SPEF, at one corner, and
writes the setup and hold slack of a few ports of each interface, together
with the worst port of each interface, direction and check. It then reads
that corner's model alone into a top with one instance, times it with the
block's ``func`` constraints and a propagated clock, and adds back the arrival
of the budgets' reference register, late for setup and early for hold. A
difference above 20 ps fails.

Results on the r11 views:

=========================================== ==============================================
check                                       result
=========================================== ==============================================
LEF size and pins                           209.79 x 139.86 um as in the DEF, all 4,482
                                            signal pins on the same edge, layer and
                                            place, ``VDD`` and ``VSS`` present, PASS
LEF layers                                  obstructions on M1 to M7 and the
                                            threshold-voltage layers only, PASS
model at SS, 31 ports                       setup differences -10.9 to +2.6 ps, hold
                                            -9.8 to +6.5 ps, PASS
model at FF, 31 ports                       setup differences -3.3 to +2.8 ps, hold -6.3
                                            to +2.9 ps, PASS
model timed from the pin                    hold on ``mem_rvalid`` at SS -262.9 ps,
                                            against +52.5 ps counted from the registers
LEF with ``cbus3_data[0]`` moved 0.576 um   FAIL on that pin, as intended
LEF without ``mem_rready``                  FAIL on that pin, as intended
SS model with ``cbus_resp_valid`` 10% slow  FAIL, setup -59.8 ps and hold +50.3 ps off,
                                            as intended
=========================================== ==============================================

A negative difference means that the model gives less slack than the flat
block. Of the 124 slacks compared, 110 differ by at most 3.3 ps. The other 14
are all on inputs. At SS they are on ``mem_rid[1]``, ``cbus3_req_valid``,
``cbus0_req_valid``, ``cbus7_req_addr[17]``, ``dma5_rready``, ``mem_rvalid``
and ``mem_rdata[122]``, where the model is up to 10.9 ps pessimistic for
setup, and for hold between 9.8 ps pessimistic and 6.5 ps optimistic. At FF
they are the hold slacks of ``cbus0_req_valid``, ``cbus3_req_valid``,
``dma5_rready`` and ``mem_rvalid``, 5.3 to 6.3 ps pessimistic. The smallest
hold slack at a port is +21.6 ps at FF, on ``dma5_araddr[35]`` in the flat
block and +18.6 ps in the model.

The constraints check (``make check-handoff-sdc``, with ``scripts/sdc_slacks.tcl``
and ``scripts/check_handoff_sdc.tcl``) times the final layout with its SPEF in
each mode at SS and at FF, once with our constraints and once with the
hand-off file. Every run is a session of its own with one corner loaded, as
for the Liberty models. It compares the worst setup and hold slack of every path
group, every port and every endpoint, and a difference above 3 ps fails. Our
own constraints pick their reference register afresh at each corner, and two
registers at the same mean arrival can differ in their early and late
arrivals, so small differences are expected.
``make check-handoff-sdc-fails`` adds a command that gives ``mem_rvalid``
30 ps more input delay, on ``core_clk`` in ``func`` and on ``scan_group3`` in
``shift``, whose budget binds setup there, and the check must fail on it.

Results on the r11 layout, with the hand-off files written from it:

================================ ======================================================
run                              result
================================ ======================================================
``func`` at SS, 87,406 slacks    worst ``core_clk`` setup +135.3 ps with ours and
                                 +135.8 ps with the hand-off's, hold +31.8 ps with
                                 both, largest difference +1.085 ps, PASS
``func`` at FF, 87,406 slacks    worst ``core_clk`` setup +325.9 ps and hold +12.2 ps
                                 with both files, largest difference +0.384 ps, PASS
``shift`` at SS, 87,462 slacks   worst setup +1,699.7 ps with ours and +1,699.0 ps
                                 with the hand-off's (``scan_group0``), hold +31.8 ps
                                 (``scan_group0``) with both, largest difference
                                 -0.670 ps, PASS
``shift`` at FF, 87,462 slacks   worst setup +1,854.6 ps (``scan_group0``) and hold
                                 +12.2 ps (``scan_group2``) with both files, largest
                                 difference +0.642 ps, PASS
``func``, ``mem_rvalid`` +30 ps  FAIL on 250 slacks, setup at ``mem_rvalid`` 29.5 ps
                                 off, as intended
``shift``, ``mem_rvalid`` +30 ps FAIL on 266 slacks, setup at ``mem_rvalid`` 30.7 ps
                                 off, as intended
================================ ======================================================

A negative difference means that the hand-off file gives less slack than
ours. The differences are the offsets between the early and late arrivals of
the hand-off's reference register and of the one that our constraints pick
at that corner, which move every budget of a clock alike. The first files of
r11, whose reference register was chosen by its mean arrival alone, failed in
``func`` at SS: that register's early arrival lay 3.34 ps from the SS pick's,
so 11,026 port hold slacks differed by 3.34 ps (output hold optimistic in the
hand-off file). Choosing the register by its early and late arrivals against
both picks removed the miss.

What was not checked
--------------------

* The model at TT, and the model against the flat block on the other 4,451
  ports.
* Timing in ``shift`` at the chip, and the shift arcs that the model lacks.
* The hand-off constraints at TT, and in a timer other than OpenSTA.
* The GDS against the LEF, apart from both coming from the same final
  database. DRC and LVS of the GDS are sign-off's (both passed in r11).
* The IR drop with the chip's grid, package and bump resistance. The block's
  figures take ideal sources at the bumps.
* A tree builder at the chip reading the model's clock tree path.
* The constraint audit of the routed layout (sign-off's ``clocks``, ``sdc``,
  ``constrained`` and ``exceptions``), which takes over 14 hours in ``shift``
  (r07) and was stopped in the whole runs of r10 and r11 (see
  ``signoff/pending``).
