r14: arbiter and write-queue mends, hold buffers, and the whole sign-off
=======================================================================

Commit 866901b, cloned with an empty ``build/`` and built by ``make signoff``
on one machine (flow at 8 threads, sign-off at ``-j 8``). The floorplan check's
scan item and the pending rows were then changed in 72afcd3, and
``make layout-checks`` and ``make handoff`` ran again on the same build from
72afcd3. The figures below are read from ``build/signoff/iocu/report.json``,
the flow's logs and the layout checks' logs of that build.

What changed since r12
----------------------

- Arbiter: the round-robin winner keeps its turn while it lacks snoop slots,
  and no other request is granted meanwhile (ba0f1d3). On the RTL of r12 the
  bench's ``fairness`` run gave 20 grants to the other requesters between two
  of core 0's, against a bound of 8; now it passes, and every bench run checks
  the bound at the pins.
- Write command queue: one place for every tracker entry (4796fff, about 970
  synthesized cells). With four places the bench's ``id_reuse`` run at depth 32
  left 32 freed IDs unused while writes waited; a trial with eight left 16 at
  depth 24 and 8 at 32, so the queue takes the full depth. Now none is left.
  The at-limit 4.005 of seeds 3 and 5 at depth 24 has another cause: in seed
  3, 759 of 768 IDs were reused in the next cycle, and no ID was freed while an
  access waited without taking it.
- Hold repair after the tree and after routing may use the kit's hold buffers
  (HB*), which the platform bars by default (e0afae8). Hold buffers after the
  tree fell from 6,689 to 3,599 in a trial layout of e0afae8.
- The route stage destroys the wires of nets that the router left with
  violations and routes them again, up to four rounds, and fails if any is
  left (e0afae8). In this build both detailed routes ended at 0 violations
  without it.

Layout
------

============================================ ===========================
figure                                       r14
============================================ ===========================
synthesized cells                            75,593
placed cells (after the tree and repair)     93,248
utilization                                  57.0% at the end (56.7% before detailed routing)
global route, first pass                     66 edges one track over, all with free tracks on their layers
global route, before detailed routing        10 edges (3 over the eastern write-data SRAM, 1 in the middle, 6 in the north band)
detailed route                               0 violations in both routes
setup, func                                  SS +133.4 ps, TT +274.3, FF +341.6
hold, func and shift                         FF +12.5 ps, TT +24.2, SS +37.1
clock skew / port skew / clock slew          27.9 ps / 18.3 ps / 33.2 ps
power, functional and shift peak             46.36 mW and 28.53 mW
IR drop, functional peak                     VDD 1.265%, VSS 1.165%
scan                                         24 chains of 810 or 811, groups 4,865 / 4,864 / 4,864 / 4,864
stagger (smallest gap)                       358 ps at FF, 698 ps at SS
============================================ ===========================

Sign-off
--------

``signoff run signoff/iocu.toml -j 8 --record`` (signoff 1.6d)::

  PASS  slack        42 of 42 items passed, 468 s
  PASS  clocks       19 of 19 items passed, 7195 s
  PASS  exceptions   3 of 3 items passed, 7196 s
  PASS  constrained  19 of 19 items passed, 7196 s
  PASS  sdc          21 of 21 items passed, 7200 s
  SIGNOFF PASS iocu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four checks of the constraint audit ran to their end on the routed
layout for the first time (two hours in all), and each noted that nothing
fails under its pending row, so the rows were removed. ``lock`` is not
applicable in a clean clone, which holds no copy beside it. The shift-peak
run (``signoff/iocu_shift.toml --only power,ir``) passed power and IR.

Own checks on the final layout (``make layout-checks`` from 72afcd3): the
floorplan check first failed its scan item on this layout, because repair had
put an HB1xp67 into the ``scan_en`` tree and the check did not follow HB
cells; with that mended all items passed. Scan check, shift simulation of
all 24 chains, reset-X run and stagger at SS and FF passed.

CI: ``.ci/run`` on a clean clone of 72afcd3 with an empty HOME passed in
3,155 s.

Not done in this run: ``signoff run --release``, the cell count by unit of
this layout, and new layout pictures (the pictures in ``doc/images`` are r12's).
