r08: routing channels, clock root, hold on the extracted layout, stagger
========================================================================

The RTL of commit 15578bf, with the clock root's step raised from 16 to 18
hold buffers, synthesized again (68,783 cells) and taken to GDS. Ten layouts
decided the changes (runs a to j); i is the result.

===== ===========================================================================
run   change
===== ===========================================================================
a     intervention pair 40 rows below the north edge, cells allowed in those
      rows; clock root placed and fixed in the floorplan
b     as a, with the halves facing each other across an 18.4 um channel
c     as a, with the 40 rows kept free of cells (soft blockage)
d     as c, 18-cell step, hold repaired again after detailed routing
e     as d, with that repair on extracted parasitics read through a SPEF
f     as e, with the write-data pair 40 rows above the south edge (dropped)
g     as e, with the 10 rows along the north edge kept free of cells
h     as g, with the write-data pair lifted and 10 free rows along the south
      edge (dropped)
i     as g, with the write-data pair centred on the pins of DMA ports 2 and 3
j     as i, with the write-data pair lifted (dropped)
===== ===========================================================================

Global route overflow
---------------------

In r06 the router's first pass left 64 edges over, 50 of them on M6, and 27
edges over by one track after repair. They lay in the core margin above the
intervention pair (``(108.3, 133.4)``, capacity 49, usage 51) and over the
pair along the east half's pin edge (``(108.3, 103.7)`` to
``(108.3, 130.5)``, capacity 6, which is M6 alone). The pair stood flush
with the core's north edge. The shared ``cbus_`` outputs above it had no rows
under them, and the core data that crosses to the far half, with the west
half's read data on its way to the merge, could pass only on M6 over the
macros. The route guides held 240 M6 segments over the pair, most of them
starting at a pin edge.

Lowering the pair by 40 rows (a) moved the overflow rather than removing it:
the placer filled the new rows, and 85 edges were over along the west half's
pin edge and in the rows above it. Facing the halves across a channel (b) was
worse (87), because the data of all eight cores then had to reach the middle.
With the 40 rows free of cells (c) nothing was over near the pair, and the
rest lay in the top rows of the north band at x = 71 to 77 um and 131 to
137 um, where the 8:1 mux gathers the cores' stored data (in run d, 416 of
the pins on the nets that cross x = 72.4 um there belong to ``stored_data``
registers), and over the write-data pair. Keeping the 10 rows along the north edge free of
cells (g), where the 1,556 north pins turn onto M4 and M6, took the overflow
from 35 to 12 edges. The write-data pair sat in the middle of DMA port 2's
pins, and the wires of that port's logic on both sides of it crossed it on M6;
centred on the boundary between the pins of ports 2 and 3 (i) it left 8
edges. Lifting the write-data pair off the south edge (f, h, j) cleared the
south in one run out of three and left more overflow elsewhere each time, so
it was dropped.

===================== ======= ======= ======= ======= =======
edges over            r06     c       e       g       i
===================== ======= ======= ======= ======= =======
first pass, M2 / M4   4 / 8   10 / 23 10 / 19 9 / 14  4 / 7
first pass, M6        50      20      12      42      26
first pass, all       64      54      41      65      37
after repair          27      24      35      12      8
===================== ======= ======= ======= ======= =======

The 8 edges left in i are one track over each, and the router reports free
tracks on all of them: two at the write-data pair's pin edges
(``(141.4, 12.0)``, ``(157.3, 14.8)``), one in the core margin under it
(``(149.9, 0.0)``), three in the north band (``(88.3, 124.8)``,
``(131.7, 121.4)``, ``(136.8, 126.5)``) and two in the middle
(``(99.2, 17.1)``, ``(126.0, 100.9)``). Detailed routing ended with no
violation. Zero overflow was not reached. ``doc/images/congestion_r06.png``
shows the guide demand over the free tracks of each gcell before these
changes; the map of option i was not kept.

Hold at FF
----------

The flow repaired hold with a 10 ps margin on its global-route estimate, and
r06 signed off at +1.5 ps in ``func`` at FF. On one path of r06, the estimate
at the end of global routing against the flow's extracted SPEF:

===================================== ========= ==========
cbus0_req_addr[27] to                 estimate  extracted
buffer_address[61], func at FF
===================================== ========= ==========
mean clock arrival (reference pin)    183.6 ps  171.1 ps
input buffer and AO32                 47.9 ps   41.6 ps
capture clock                         206.6 ps  195.4 ps
slack                                 +13.3 ps  +5.3 ps
===================================== ========= ==========

The estimate gives wires more delay than extraction, on the data path and on
both clock branches, and the two sides of the check do not lose it equally.
The inputs of the coherent bus lose most: ``cbus2_snoop_resp[1]`` to
``sampled_response[5]`` had over 18 ps in the estimate of run c and 5.2 ps at
sign-off, while paths between registers moved by 4 ps or less. A margin that
covers the worst input would pad thousands of paths that need nothing, so the
routing stage now extracts the layout, reads the SPEF for each corner, reads
the constraints after it (the port budgets' reference pin is chosen then, as
sign-off chooses it) and repairs hold once more with the same 10 ps margin
(``flow/route_post.tcl``).

Run d ran that repair on the extraction alone, which reaches the timer only
through a SPEF, so it saw +10 ps where sign-off found +4.2 ps. In run i the
repair started from -2.5 ps at ``g_core_data[7].stored_data[82]``, found 34
endpoints under the margin, added 1,391 hold buffers and resized 3,691 cells,
and the incremental route ended with no violation.

==================== ======== ======== ======== ========
sign-off slack, ps   r06      c        e        i
==================== ======== ======== ======== ========
hold, func at FF     +1.5     +5.2     +14.4    +14.0
hold, shift at FF    +9.9     +9.3     +14.7    +14.7
setup, func at SS    +84.2    +94.7    +65.3    +118.9
==================== ======== ======== ======== ========

Stagger
-------

The stagger script now times the final layout on its SPEF at SS and FF. The
gap is the earliest edge of group g + 1 less the latest edge of group g, with
the derates on the whole delay line; the figure with the shared part of the
line derated once is printed beside it. On run c (16 cells a step) the
smallest gap at FF was 317 ps. Each hold buffer adds about 24 ps to that gap,
so the step is now 18 cells.

============================= ======== ======== ========
smallest gap                  r06      c        i
============================= ======== ======== ========
FF (ps)                       307      317      377
SS (ps)                       636      614      733
============================= ======== ======== ========

The r06 figures come from estimated parasitics, c and i from the SPEF.

Results of run i
----------------

=============================== ==============================================
figure                          value
=============================== ==============================================
placed setup (func, SS)         WNS +69.6 ps before the tree, TNS 0
utilization                     54.0% placed, 57.4% final without fill
cells (fill and taps aside)     86,798, SLVT 1.1%
global route                    8 tracks over on 8 edges after repair
detailed route                  0 violations
clock skew, whole domain        19.1 ps at SS, 14.9 ps at FF
smallest stagger gap            733 ps at SS, 377 ps at FF
sign-off ``slack``,             passed (42 of 42 and 13 of 13); setup
``electrical``                  +118.9 ps, hold +14.0 ps (func, FF)
=============================== ==============================================

The project's checks passed on the placed design (``make check
check-floorplan check-scan``, and ``check-floorplan-fails`` and
``check-scan-fails`` rejected their bad inputs), and ``check-floorplan``,
``check-stagger`` and ``check-stagger-fails`` on the final layout.

Not run on this netlist: the whole sign-off, the IR drop, the shift and reset
simulations, equivalence and the hand-off views; of the sign-off checks only
``slack`` and ``electrical`` ran. Zero overflow was not reached.
