r11: outline of the re-declared freeze
======================================

The RTL of commit de04e62 (the freeze of the three-table architecture, with
the write slots' line addresses numbered from 0) in the outline that follows
that freeze, with the floorplan of commit c45a19b, built to GDS by
``make final`` and judged by a whole sign-off run and the project's own
checks on the final layout.

Outline and netlist
-------------------

The floorplan script derives the outline from the synthesized netlist
(10,995 um2 of cells, 19,231 flops, 1,796 um2 of macro outlines) at 56%
utilization, width 1.5 times height, the height rounded up to two rows::

    Outline: cells 10994.8 um2, scan 1401.8 (19229 flops), repair 1239.7, taps 102.8, macros 1796.0
    Outline: core 27849.4 um2 at 55.8%, die 209.790 x 139.860 um from this netlist

That is the frozen die now (29,341 um2, locked range 29,100 to 29,400 um2).
Placement fills 54.1% of the core, against 58.4% of the old one in r10.

Renaming ``slot_line`` to ``logic [33:0]`` changed only the names of 1,020
registers: the synthesized netlist is r10's with those bits renumbered, and
``make equivalence-synth`` proves it equal to the RTL. The bench, the
mutants (30 of 30, 20 of 20) and coverage pass on the new RTL, and the
``rtl`` check passes 7 of 7 in the whole run below (ports, 1,354 outputs,
19,227 of 19,231 registers proved and the other four by the random runs,
clocks, resets, 1,084 macro inputs, 64 random runs; these item figures are
from a first routed layout of the new RTL, on which it passed the same way). ``make equivalence-synth``
had never run through before: the script looked for ``module iocu (`` with a
space, which the synthesized netlist does not have. The layout netlists have
it, so ``equivalence-place`` and ``equivalence-final`` were not affected.

Global route before detailed routing
------------------------------------

We read the overflowed edges of each trial and the nets on them (driver
and sinks with their places). Two causes accounted for nearly all of them.

North band. Each core's 128 data bits are registered and then split between
the two intervention macros, the high half to the western macro (pins west)
and the low half to the eastern one (pins east). Half of each core's data
therefore crosses to the far side of the pair, about 512 wires, and the
data registers sit near the top of the die, pulled between their pins and
the mux. The edges over were at x = 66 to 78 um and 137 to 143 um, where
the data of cores 0 to 2 and 5 to 7 pass on their way to the middle, and at
the pair's pin columns. Moving the pair from 40 to 90 rows under the edge,
with the rows above it kept free of cells, took most of them away.

Write-data pair. The pair is filled from the write mux to its west and
drained by the write queue to its east. Back to back (R0 and MY), the
eastern half's write data crossed both macros on M6 to reach its east pin
column, where the western half's read data, bound for the write queue,
crossed too: seven wires for six tracks. With both halves facing west and
14.5 um apart, each half takes its inputs on M4 at its own pin edge. The
western macro is still crossed by its own read data and by the eastern half's
write data, but not at a pin column.

Trials, each from the floorplan to global routing, at 4 threads. First
route is the router's own result, before detail the count after the repairs'
reroutes, where detailed routing starts. Trials o1 to o22 ran on r10's
netlist (the same but for the renamed registers), s1 to s7 and p1, p2 on
r11's.

===== ================================================================= ====== ======
trial change                                                            first  before
                                                                        route  detail
===== ================================================================= ====== ======
o1    r10's floorplan in the new outline                                28     13
o2    o1 with a 2.16 um strip free of cells at every macro pin edge     63     50
o3    o2 with placement density 0.58 in place of 0.62                   53     24
o4    o1 with the placer's routability target at 0.9                    35     13
o5    o1 with the placer's routability target at 0.85                   30     21
o6    o1, write-data macros stacked in one column (R0 below, MY above)  77     35
o7    o1, stacked (MY below, R0 above)                                  33     24
o8    o1, intervention pair 60 rows down, rows above it free            16     7
o9    o8, write-data pair 60 rows up                                    20     8
o10   o8, eastern write-data macro turned R180                          26     17
o11   o8, western write-data macro turned MX                            33     17
o12   o8, north band at 50% density                                     136    42
o13   o8, placer seed 2                                                 22     17
o14   o8, write-data halves both facing west, 14.5 um apart             28     8
o15   o14, core data registers fenced under their own pins              34     14
o16   o14, 40 free rows along the north edge in place of 10             63     10
o17   o14, placer seed 2                                                51     31
o18   o14, intervention pair 90 rows down                               27     10
o19   o18, placer seed 2                                                16     5
o20   o18 at 120 rows, attribute pair lower                             41     21
o21   o20, placer seed 2                                                19     6
o22   o18, placer seed 3                                                10     2
s1    o18 on r11's netlist (seeds 1 to 7 in s1 to s7)                   47     25
s2                                                                      9      3
s3                                                                      42     8
s4                                                                      9      4
s5                                                                      30     4
s6                                                                      36     9
s7                                                                      66     16
p1    s1 with pins on every third track                                 45     27
p2    p1, placer seed 2                                                 19     15
===== ================================================================= ====== ======

Three global-route settings changed nothing or little: 100 congestion
iterations in place of 30 (the same route), empty incremental sessions after
the repairs (the same 25 edges), and routing without timing weights
(o14: 19 and 10, o17: 51 and 17). We left them out.

The spread between seeds of one floorplan (o18 family 10, 5, 2; s1 to s7 from
3 to 25) is larger than the effect of most changes, so we judged changes over
several seeds. The committed floorplan is o18's, and the flow uses placer
seed 2, the best of the seven draws on this netlist, which r11 reproduced
exactly at 8 threads. Three edges are left, all on M6 over the western
write-data macro (x = 131.1 um and 138.5 to 139.7 um, y = 17.7 and 33.1 um),
where its read data and the eastern half's write data still cross it. Zero
overflow was not reached, and the row stays in ``signoff/pending``.
``doc/images/congestion_r11.png`` is beside r10's.

Clock skew between group trees
------------------------------

The worst setup path of r10 at SS ran from group 3 to group 2. In ``func``
the tree builder balances all 19,255 sinks of ``core_clk`` as one tree
through the four group roots, and the group means differ by 11 ps or less
(r10: 322.7 to 333.6 ps, r11: 320.5 to 332.6 ps at SS). We timed the r10
path in a session of our own with and without the derates:

============================ ============ ============= ===========
clock arrival                launch (g3)  capture (g2)  difference
============================ ============ ============= ===========
without derates              338.0 ps     323.0 ps      15.0 ps
with the 5% early and late   354.9 ps     306.9 ps      48.0 ps
derates
============================ ============ ============= ===========

Of the 48 ps, 15 ps are the two leaves' own arrivals (the launch leaf is one
of group 3's latest, and group 3's root sits behind one more buffer of the
upper tree), and 33 ps are the derates on the 260 ps of each path that lie
below the common point (the pessimism removal gives back 9.2 ps on the
common part). The group trees are as balanced as the rest of the tree. A
round of ``repair_clock_tree`` after the tree changed no cell, and we left
the tree as it is.

Constraint audit in shift
-------------------------

This is the third attempt on the audit's graph (the first two are in r07).
The scan flop's Liberty gives D a setup and a hold check without a condition beside those under ``!SE``, so under
``scan_en`` = 1 every functional D pin stays an endpoint in ``shift``. We
timed the search on the r10 layout (``make port-search-time``, SS, every
100th data port, 45 ports) with those checks disabled in ``shift``
(``set_disable_timing -from CLK -to D`` on the scan flop cells):

=========================================== ============ ======= ======== ========
``shift`` constraints                       arrivals     tags    mean ms  input ms
=========================================== ============ ======= ======== ========
as committed                                33,716,673   106,568 11,203   16,256
D checks of the scan flops disabled,        33,716,673   106,568 14,612   21,204
group hold false paths removed
=========================================== ============ ======= ======== ========

The machine was loaded (load 6 to 13 on 15 cores), so both are slower than
r07's figures. The arrivals did not change, and each search took 30% longer.
A profile showed the time in visiting the path ends at every endpoint once
for each stored arrival; a D pin whose check is disabled still ends paths,
because it drives nothing. Both sets of constraints gave the same slacks at
TT, SS and FF on every endpoint but the 38,037 scan-flop D pins that the
change removes, and ``hold.rpt`` was the same byte for byte. The hold false
paths between the group clocks are still needed: without them, hold at SS
is -4,765 ps.

We kept the constraints as they are. By r07's count the shift audit needs
about 28 hours on this graph, and the four tool rows stay. On the placed
layout (``signoff --early``, as CI runs it) the shift audit's first pass did
4,447 ports in about 9.5 minutes and its second about 70 a minute, so CI
stays near its r10 time.

The bench's assertion that ``scan_en`` stays high through every shift, which
the hold false paths between the groups rest on, runs only in the
``shift_power`` test, which the bench command does not run, and it checks the
bench's own stimulus.

Whole run
---------

``make final`` took the netlist to GDS in about 7 minutes at 8 threads and
reproduced trial s2's global route exactly (9 edges after the first route,
3 before detailed routing). Detailed routing ended with 0 violations. We
then ran the two sign-off runs and the layout checks side by side, as
``make signoff`` now does (``make -j 2 signoff-runs layout-checks``), in this
build folder. The whole run was stopped as in r10: once every other check
had been judged, after 54 minutes, we stopped its two audit processes
(``func`` and ``shift``), which ends the four audit checks in an error::

    PASS  rtl          7 of 7 items passed, 2110 s
    PASS  slack        42 of 42 items passed, 1529 s
    PASS  goals        5 of 5 items passed, 0 s
    OPEN  clocks       0 of 1 items passed, 3248 s
            error run: openroad exited with -15: no output; see .../timing/func/SS/audit.log
    SIGNOFF OPEN iocu (not signed off): 24 passed; open: clocks, sdc, constrained,
    exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``func`` audit had run for 26 minutes when it was stopped; on r06's
layout it needed 3.4 hours, so it could not finish before this build had to
land. The shift-peak run (``signoff/iocu_shift.toml --only power,ir``) ran
beside the whole run, in its own folder.

=================================== ==================== ====================
figure                              r10                  r11
=================================== ==================== ====================
die                                 201.69 x 134.46 um   209.79 x 139.86 um
utilization at placement            58.4%                54.1%
global route, first / before detail 56 / 10 edges        9 / 3 edges
router violations                   0                    0
setup, ``func`` SS / TT / FF        +50.4 / +255.2 /     +138.2 / +270.4 /
                                    +335.6 ps            +339.4 ps
worst setup path at SS              memory port, group 3 ``cbus3_req_valid``
                                    to group 2           to the arbiter's
                                                         request buffer
hold, SS / TT / FF (both modes)     +29.6 / +18.0 /      +31.8 / +19.0 /
                                    +11.9 ps             +11.9 ps
setup, ``shift`` SS                 +1,679.0 ps          +1,731.6 ps
power, functional peak              45.66 mW             46.24 mW
(SRAMs, clock)                      (20.69, 6.96)        (20.87, 7.44)
IR drop, functional VDD / VSS       1.273% / 1.097%      1.259% / 1.164%
power, shift peak                   28.30 mW             28.51 mW
IR drop, shift VDD / VSS            1.177% / 1.016%      1.148% / 1.090%
stagger, smallest gap SS / FF       714 / 368 ps         715 / 374 ps
clock skew SS / FF                  33.9 / 21.4 ps       34.0 / 21.6 ps
placed cells (sign-off)             95,440               95,091
SLVT share                          1.3%                 2.1%
wire length                         730,766 um           745,662 um
``rtl``                             open (tool)          7 of 7 passed
=================================== ==================== ====================

Own checks on the final layout: the floorplan check passes (outline, keep-outs,
pin sides, macro orientation with both write-data halves facing logic,
routing layers, SLVT share, scan), 24 chains of 801 or 802 shift through on
the final netlist, the four-state reset run passes on it, the stagger check
passes at both corners and fails on its two bad inputs, and
``make equivalence-final`` proves the final netlist equal to the RTL.

Hand-off views. ``make handoff`` wrote the views from this layout, with the
constraints of both modes written from timing sessions of the final layout
(about 45 minutes, beside the sign-off runs). ``make check-views``:

- the LEF check passes (size and all 4,482 signal pins as in the final DEF),
- the model check passes at SS and FF (every port slack of the SS and FF
  models within 20 ps of the flat block; largest differences 9.5 ps at SS
  and 6.2 ps at FF, both on a core request valid),
- the constraints check, as first written, passed in ``func`` at FF (largest
  difference 0.94 ps) and in ``shift`` at SS and FF (1.08 and 1.05 ps), and
  **failed in ``func`` at SS**: 11,026 of 87,406 slacks differed by more than
  3 ps, all of them hold slacks at ports, by 3.34 ps::

    port   mem_wdata[88]                            hold     141.586    144.927      3.341  over
    port   mem_wready                               hold      63.354     60.012     -3.342  over
    SDC FAIL iocu_func.sdc against func.sdc at SS: 11026 of 87406 slacks differ by more than 3.0 ps

  Our constraints count each budget from the register nearest the mean
  arrival, which the sign-off helper picks anew at each corner, and the
  hand-off file from one register chosen by its mean arrival alone. That
  register's early arrival, which the timer takes for hold, lay 3.34 ps from
  that of our SS pick. A choice by each register's early and late arrivals
  against the mean itself gave registers 12 to 23 ps off, because the derates
  spread them, and was dropped. The script now chooses the register whose
  early and late arrivals lie nearest those of our own picks at SS and FF
  (within 1.08 ps for ``core_clk``, 0.67 ps for the group clocks). With the
  files written that way from this layout, the check passes in every mode and
  corner: ``func`` at SS 1.085 ps and at FF 0.384 ps, ``shift`` at SS
  -0.670 ps and at FF 0.642 ps. ``make check-handoff-sdc-fails`` rejects the
  moved budget on 250 slacks in ``func`` and 266 in ``shift``.
- ``make check-views-fails`` rejects the moved pin, the missing pin and the
  scaled model (and, on the first files, the moved budget in both modes).

Not run or not finished
-----------------------

- The constraint audit of the routed layout in both modes (stopped, see
  above); the four checks stay tool rows.
- ``signoff run --release`` was not run on this build.
- Global routing still leaves 3 edges one track over before detailed routing.
