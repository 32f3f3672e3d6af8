r10: write-data channel and release build
=========================================

The frozen RTL (commit 5867e6b) with the floorplan of commit d9f3e81, built
from a clean checkout (``build/`` empty) by ``make signoff``. This is the
release build: synthesis, the flow to GDS, the whole sign-off run, the
shift-peak power and IR run, the project's own checks on the final layout,
``make handoff`` and ``make check-views``.

Global route before detailed routing
------------------------------------

In r09 the global route left 85 edges one track over after its own passes,
and 35 after the repairs' reroutes, which is where detailed routing starts.
Of those 35, 25 lay over the write-data pair and in the core margin under it
(x = 141 to 151 um, y = 0 to 23 um), all horizontal. The nets were DMA port
3's write data and addresses going west over the western macro, the pair's
shared address and the read data of the western half going east to the
memory port. A macro blocks M1 to M4, so over the pair only M6 carries
horizontal wires, six tracks to a gcell after the router's 25% reserve. The
pins under the pair, which stood flush with the south edge, could leave only
along the 2.2 um core margin or over the macros. The other ten lay at the
intervention pair's west pin edge and along the north band, where the cores'
data converge on the 8:1 mux.

We tried the following floorplans to global routing, each from the floorplan
stage on the same netlist. Figures are edges over, after the router's own
passes and before detailed routing.

===== ================================================================ ====== ======
trial change (from r09 unless stated)                                  first  before
                                                                       route  detail
===== ================================================================ ====== ======
r09   write-data pair flush with the south edge, centred on the pin    85     35
      boundary of DMA ports 2 and 3
a     no pins under the write-data pair (pins of ports 2 and 3 on      101    56
      either side), pair still flush
b     pair 40 rows up, rows under it left to the router                52     21
c     a and b together                                                 56     10
d     c, with the free rows along the north edge doubled to 20         66     11
e     c, with the intervention pair flush with the north edge over a   136    69
      stretch without pins
f     c, with the placer allowed into the 40 rows above the            67     25
      intervention pair
g     b, with the write-data macros facing each other across an        30     17
      18.9 um channel
h     b, with the write-data macros stacked in one column facing west  144    22
i     c, with a 45% density limit on the 40 rows under the north       \-     \-
      band
===== ================================================================ ====== ======

Trial c is the committed floorplan, and r10 reproduced its figures exactly
with 8 threads against 4. Without pins under it, DMA ports 2 and 3 keep their
logic on their own sides, and with rows under it the wires that must reach the
far macro pass below it on M2 to M6. Trial a alone made things worse: port 3's
wires to the western half then crossed the whole pair on M6 from its east
edge. Trial b alone left the pins of both ports under the pair. Trial g halved the first route
but moved the crossing to the western macro, whose east-facing pins then drew
the data of ports 0 to 2 over it; h put some 400 pins on one 67 um edge and
crowded their column. Neither north trial helped: e gave back the channel over
the intervention pair, which r08 had opened for the pins above it, and f let
the placer fill it. Trial i stopped in detailed placement, because the fixed
taps and end caps in those rows lie under the blockage (DPL-9532).

The 10 edges left in r10 are one track over each, with free tracks on all of
them: five at the east pin column of the write-data pair's eastern macro
(x = 151.6 um, y = 18 to 32 um, seven wires for six M6 tracks) and one at the
western macro (135.1, 22.8), where the address and half of the data still
cross the pair; and four in the north band ((66.7, 122.6), (77.5, 126.0) and
(131.7, 127.1 to 129.4)), where cores 0 to 2 and 6 and 7 send their data to
the mux. ``doc/images/congestion_r09.png`` and ``congestion_r10.png`` show the
guide demand over the free tracks of each gcell before and after. Zero
overflow was not reached, and the row stays in ``signoff/pending``.

While the release build ran, we tried a few smaller changes to trial c in the
same way. They were not adopted, because the release build had started.

===== ================================================================ ====== ======
trial change (from c)                                                  first  before
                                                                       route  detail
===== ================================================================ ====== ======
j     50 rows under the write-data pair in place of 40                 85     31
k     intervention pair 50 rows below the north edge in place of 40    34     12
l     j and k together                                                 96     27
m     a 2.16 um strip kept free of cells in front of every macro's     53     7
      pin edge, beyond its halo
n     m and k together                                                 40     10
o     m, with the free rows along the north edge doubled to 20         30     9
p     m, with strips of 4.32 um                                        53     22
===== ================================================================ ====== ======

Trial m moved four of the six edges away from the write-data pair, which
suggests that part of that crossing is wires that turn into the pins over
the macro because the cells in front of the pins leave no room. But a change
of 10 rows in one channel (j, k) moved the count by more than the edges that
are left, in either direction, and the first route and the final count often
moved in opposite directions. We therefore found no single cause left that
one more floorplan change would remove.

Release build
-------------

``make signoff`` ran from a clean clone of commit d9f3e81 with ``build/`` as
an empty folder, at 8 threads::

    git clone <repository> main; cd main; ln -s <empty folder> build
    make signoff

Synthesis gave the same netlist as r09, byte for byte (74,630 cells, 19,231
flops). The flow reached GDS in about 7 minutes, and the project's CI run on
another clean clone of the same commit ran beside most of the sign-off run.
Every check but the constraint audit had been judged 51 minutes into the run.
The audit's two processes (``func`` and ``shift`` at SS) were then stopped, as
in r09, which ends ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` in
an error that ``signoff/pending`` lists. ``make signoff`` then went on
through the shift-peak run, the project's own checks, ``make handoff`` and
``make check-views``. The lines of the whole run::

    PASS  slack        42 of 42 items passed, 1443 s
    PASS  drc          3 of 3 items passed, 2500 s
    PASS  ir           2 of 2 items passed, 2510 s
    PASS  mutants      2 of 2 items passed, 2607 s
    OPEN  rtl          5 of 6 items passed, 2833 s
    OPEN  clocks       0 of 1 items passed, 3070 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN iocu (not signed off): 22 passed; open: rtl, clocks, sdc, constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the clean clone had no locked limits
beside it to compare with; the ``--release`` run below compared them. The run
wrote its figures to ``runs/signoff.csv``. ``make signoff`` ended without an
error after 104 minutes 48 seconds of wall time (434 minutes of CPU), with the
audit stopped as above.

The release bars
----------------

``signoff run signoff/iocu.toml --release -j 6`` then ran on the same build,
with the locked limits beside the clone. Under the release bars a pending row
does not count, so the checks that are open above fail here. Its audit was
stopped in the same way, 64 minutes in, once every other check had been
judged::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  rtl          5 of 6 items passed, 3164 s
            fail registers: 1008 of 19295 registers' next states differ from the RTL: u_dma_port0.line_address[12], ...
    ERROR clocks       0 of 1 items passed, 3930 s
            error run: openroad exited with -15: no output
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       13 of 13 items passed, 0 s
    SIGNOFF FAIL iocu (not signed off): 24 passed; failed: rtl, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, as in the whole run, and ``record`` found the
figures of ``runs/signoff.csv`` again. The five failures are the five tool
rows of ``signoff/pending``. The block is released with them, and it is not
signed off.

Results
-------

=================================== ================================= =================================
figure                              r09 (README before release)       r10
=================================== ================================= =================================
synthesis                           74,630 cells, 19,231 flops        the same netlist
placed setup (func, SS)             WNS +97.1 ps                      WNS +90.1 ps
global route, first route           85 edges                          56 edges (M6 50, M4 4, M2 2)
global route, before detail         35 edges                          10 edges
detailed route                      0 violations                      0 violations
cells, taps and fill aside          95,336 (README: 94,891, which     95,440
                                    also left out 445 tie cells)
SLVT share, final                   1.8%                              1.3%
setup slack, func SS / TT / FF      +84.0 / +266.9 / +346.8 ps        +50.4 / +255.2 / +335.6 ps
hold slack, func SS / TT / FF       +31.8 / +19.0 / +12.1 ps          +29.6 / +18.0 / +11.9 ps
setup slack, shift SS / TT / FF     +1,677.3 / +1,818.0 / +1,857.8    +1,679.0 / +1,811.6 / +1,856.9
hold slack, shift                   as in func                        as in func
power, functional peak              46.43 mW (SRAMs 20.91, clock      45.66 mW (SRAMs 20.69, clock
                                    7.71)                             6.96)
power, shift peak                   28.47 mW                          28.30 mW (SRAMs 20.0, clock 1.21)
static IR, functional peak          VDD 1.273%, VSS 1.10%             VDD 1.273%, VSS 1.097%
static IR, shift peak               VDD 1.169%, VSS 1.011%            VDD 1.177%, VSS 1.016%
smallest stagger, SS / FF           726 / 373 ps                      714 / 368 ps
skew, whole domain, SS / FF         36.5 / 22.4 ps                    33.9 / 21.4 ps
mean clock latency, SS / FF         339.3 / 194.9 ps                  330.3 / 195.3 ps
wire length                         742,497 um                        730,766 um
bench, at-limit run                 3.128, 4.000                      3.128, 4.000
coverage, mutants                   99.87%, 99.84%; 30/30, 20/20      the same
shift through every chain           pass                              pass
reset from X, final netlist         55 outputs known                  55 outputs known
equivalence, final netlist          EQUIVALENT                        EQUIVALENT
LEF against the final DEF           PASS                              PASS
models against the flat block       SS -8.3 to +6.3, FF -6.7 to       SS -12.9 to +7.1, FF -6.9 to
(differences, ps)                   +3.4, PASS                        +4.3, PASS
=================================== ================================= =================================

Setup at SS lost 34 ps. The worst path is now inside the memory port, from
``write_moving_slot[2]`` to ``mem_awaddr[22]`` through 22 cells, and it is
launched in clock group 3 and captured in group 2, whose clock arrives 49 ps
earlier at those two flops. In r09 the worst path started at the input
``mem_rvalid``. Hold, power, IR drop, stagger and skew moved by less than 2%.
The cell count rose by 104 and is 560 under the limit.

The functional peak is the workload run, with all six DMA ports offered
traffic in every cycle and every core requesting in every cycle. Timing and
power rest on the SRAMs' typical-only view and their assigned power, so they
are estimates.

Not run or not finished
-----------------------

* The constraint audit of the routed layout, in both runs (over 14 hours in
  ``shift``, run r07). The ``func`` audit alone (``signoff/iocu_func.toml``)
  was started on this layout and stopped unfinished after about an hour, so
  that the release could land within the session. On r06's layout it
  finished in 3.4 hours with every ``func`` item passed.
* The floorplan trials a to i stopped at global routing, and their timing and
  sign-off were not judged.
* The hand-off model at TT was written but not compared with the flat block.
