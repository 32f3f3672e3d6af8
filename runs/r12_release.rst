r12: release 1.1 build
======================

Commit 2a7eb67 (the RTL of commit de04e62, the floorplan of commit c45a19b,
the hand-off constraints of commit 2a7eb67), cloned afresh with ``build/``
empty and built by ``make signoff`` at the start of a session: synthesis,
the flow to GDS, the whole sign-off run with ``--record``, beside it the
project's own checks on the final layout and the hand-off constraints, then
the shift-peak power and IR run, ``make handoff`` and ``make check-views``.
``signoff run signoff/iocu.toml --release`` ran on the same build in a
folder of its own. The sign-off command was version 1.6d, and the four tool
rows were tried again on it.

Timeline
--------

==================== ========= ==============================================
step                 start     time
==================== ========= ==============================================
synthesis            10:26:31  27 s
flow to GDS          10:26:58  7.5 minutes (8 threads)
whole sign-off run   10:37     every check but the audit's four judged after
                               2,312 s (``mutants``, the last); the run ended
                               at 16,722 s, when the ``func`` audit finished
                               (see below)
own checks, hand-off 10:35     beside the sign-off run
constraints
release run          11:21:40  beside the first, in ``build/signoff/release``;
                               every check but the audit's four judged after
                               49 minutes
shift-peak run,      11:48     started by hand in the same build while the
``make handoff``,              audits ran (see below); 29, 3 and 43 minutes
``make check-views``
==================== ========= ==============================================

The machine also ran a CI job on a clean clone of the same commit for 69
minutes from about 10:29, so the sign-off times are those of a shared
machine (load 3 to 12 on 15 cores).

Layout
------

The build reproduced r11's layout exactly. Global routing left 9 edges one
track over after the router's own passes and 3 before detailed routing, the
same three M6 edges over the western write-data macro (x = 131.1 um and
138.5 to 139.7 um, y = 17.7 and 33.1 um), and detailed routing ended with 0
violations. The congestion map and both layout pictures drawn from this
build are pixel for pixel those of r11 (ImageMagick's ``compare -metric
AE`` gives 0 for each), so ``doc/images/congestion_r11.png``,
``doc/images/iocu_placed.png`` and ``doc/images/iocu_final.png`` stand for
r12 as well, beside ``congestion_r10.png`` for release 1.0. The IR maps
(``doc/images/ir_func.png``, ``ir_shift.png``) come from the same drop
figures as r11's.

Whole sign-off run
------------------

The run ended SIGNOFF OPEN, as in r11: 24 checks passed, among them ``rtl``
(7 of 7), ``slack`` (42 of 42) and ``goals`` (5 of 5), and the four checks of
the constraint audit are open (tool rows of ``signoff/pending``), each with
the error of the stopped ``shift`` audit::

    PASS  mutants      2 of 2 items passed, 2312 s
    OPEN  sdc          0 of 1 items passed, 16722 s
            error run: openroad exited with -15: no output; see .../timing/shift/SS/audit.log
    OPEN  exceptions   0 of 1 items passed, 16722 s
    OPEN  clocks       0 of 1 items passed, 16722 s
    OPEN  constrained  0 of 1 items passed, 16722 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       11 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN iocu (not signed off): 24 passed; open: clocks, sdc, constrained,
    exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` byte for byte as committed from
r11.

Release run
-----------

``signoff run signoff/iocu.toml --release -j 8 --out build/signoff/release``
started at 11:21:40 on the same build, beside the first run, and ended after
16,164 s with SIGNOFF FAIL (exit 1): 25 checks passed, ``record`` among them
(13 of 13 figures within 2% of ``runs/signoff.csv``), and the four checks of
the audit failed, since a release admits no open row::

    PASS  mutants      2 of 2 items passed, 2945 s
    ERROR sdc          0 of 1 items passed, 16164 s
            error run: openroad exited with -15: no output; see .../release/timing/shift/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 16164 s
    ERROR constrained  0 of 1 items passed, 16164 s
    ERROR clocks       0 of 1 items passed, 16164 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       13 of 13 items passed, 0 s
    SIGNOFF FAIL iocu (not signed off): 25 passed; failed: clocks, sdc,
    constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels,
    faults

Its ``func`` audit also ran to its end (11:44 to 15:51, 4 hours 7 minutes),
and its ``shift`` audit, stopped with the first run's, had searched 189
ports. Release 1.1 is therefore not signed off.

The constraint audit
--------------------

Both modes' audits started at 11:09, once the timing sessions were done.

- ``func`` ran to its end: its process finished normally at 15:16, after
  4 hours 7 minutes, having searched all 4,423 data ports before the path
  exceptions (about 2 hours) and again after them. r06's layout took 3.4
  hours on a machine that ran nothing else. Because the four checks end in
  the first error of either mode, the report names only the stopped
  ``shift`` audit, and judges no ``func`` item. We counted the searched
  ports in the audit's own table and took none of its findings as a verdict
  in the command's place.
- ``shift`` had not finished its first pass when it was stopped at 13:56,
  after 2 hours 46 minutes: about 90 minutes of preparation, then 344 of the
  4,423 ports, about 4.3 a minute. At that rate the first pass alone needs
  about 17 hours, so sign-off version 1.6d does not change the finding of
  r07 and r11, and the four tool rows stay, with their stand-ins
  (``make check-stagger`` for ``shift``, ``make clock-report`` for ``func``,
  and ``signoff --early`` in CI).

We stopped both ``shift`` audits (of this run and of the release run) at the
same time, once every other check of both runs had been judged, to give the
two ``func`` audits the machine.

Figures
-------

Every figure that ``runs/signoff.csv`` records, and every one in this
table, equals r11's, as the layout does.

=================================== ==================== ====================
figure                              r10 (release 1.0)    r12 (release 1.1)
=================================== ==================== ====================
die                                 201.69 x 134.46 um   209.79 x 139.86 um
utilization at placement            58.4%                54.1%
utilization after the tree and      \-                   57.6%
repair, without fill
global route, first / before detail 56 / 10 edges        9 / 3 edges
router violations                   0                    0
setup, ``func`` SS / TT / FF        +50.4 / +255.2 /     +138.2 / +270.4 /
                                    +335.6 ps            +339.4 ps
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
``func`` audit                      stopped              ran to its end (not
                                                         judged, see above)
=================================== ==================== ====================

Own checks and hand-off views
-----------------------------

On the final layout: the floorplan check passes (outline 209.79 x 139.86 um,
width/height 1.500; no cell in the 8 macro halos; 4,484 ports on their
edges; macro orientation; signals on M1 to M7; SLVT 2.1% of 94,646 cells;
19,229 scan flops and no plain flop), the scan check passes, all 24 chains
of 801 or 802 shift through on the final netlist, the four-state reset run
passes (55 control outputs known in each of 40 cycles after reset), the
stagger check passes at SS (smallest gap 715 ps) and FF (374 ps) and fails
on its two bad inputs, the clock report gives a skew over the whole domain
of 34.0 ps at SS and 21.6 ps at FF, and ``make equivalence-final`` proves
the final netlist equal to the RTL.

``make check-views`` on the views of this build:

- the LEF check passes (4,482 signal pins on the same edge, layer and place
  as in the final DEF, VDD and VSS present),
- the model check passes at SS and FF (every port slack within 20 ps of the
  flat block; largest differences 10.9 ps at SS, on the setup of
  ``mem_rid[1]``, and 6.3 ps at FF, on the hold of ``cbus3_req_valid``;
  r11 gave 9.5 and 6.2 ps from models written outside ``make``),
- the constraints check passes in both modes at both corners: ``func`` at SS
  1.085 ps and at FF 0.384 ps on 87,406 slacks, ``shift`` at SS -0.670 ps
  and at FF 0.642 ps on 87,462 slacks, the figures of r11.

CI
--

``.ci/run`` on a clean clone of commit 2a7eb67 with an empty HOME passed
(exit 0) in 4,168 s (69 minutes), beside this build; r11's clean CI run took
3,945 s.

Not run or not finished
-----------------------

- The ``shift`` audit in both runs (stopped, see above); the four checks
  stay tool rows, and no sign-off run judged the ``func`` audit's items.
- Global routing still leaves 3 edges one track over before detailed
  routing; the pending row stays.
- ``make signoff`` reaches ``make handoff`` and ``make check-views`` only
  after the whole sign-off run, that is after the audits. We ran the
  shift-peak run, ``make handoff`` and ``make check-views`` by hand on the
  same build while the audits ran, and the figures above are from those
  calls. ``make signoff`` then made its own calls after the audits: the
  shift-peak run gave the same figures, ``make handoff`` wrote the same
  views (every file byte for byte but the GDS, whose header holds the time
  of writing), and ``make check-views`` passed with the same figures.
  ``make signoff`` took 5 hours 20 minutes from the empty build.
- ``make check-views-fails``, ``make check-handoff-sdc-fails`` and the
  equivalence of the synthesized netlist were not run on this build (r11
  ran them on the same netlist and layout; CI ran the equivalence of the
  placed netlist on this commit).
