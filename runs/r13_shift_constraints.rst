r13: shift constraints that time what is live in shift
======================================================

This is the fourth attempt on the graph of the constraint audit in
``shift``. The first three (r07 and r11) changed the ends of the paths and
left the arrivals as they were. This one removes the arrivals. Everything
here ran on the final layout of r12 (commit 2a7eb67), which the new
constraints do not change: the flow reads no shift constraints, so
``constraints/shift.sdc`` is no longer an input of the clock-tree stage.

Where the arrivals are
----------------------

In ``shift`` the timer keeps a separate arrival for every launching
register's clock pin (the clock path that reconvergence pessimism removal
needs) and for each exception state, and each of the four group clocks has
its own. A tag group of a functional net held up to 866 tags, 216 launching
registers, mostly of ``scan_group1``. With ``scan_en`` at 1 (case analysis)
these arrivals end only at checks that are idle in shift:

* the scan flops' D pins, since every scan flop takes SI,
* the clock gates' ENA pins, since SE passes the clock,
* the SRAMs' inputs, since their read and write enables are held low
  (``read_enable & ~scan_en`` and ``write_enable & ~scan_en`` in the SRAM
  wrappers, constant 0 in the netlist under the case analysis).

The live checks in ``shift`` are the scan inputs (through the hold buffers),
the 24 lock-up latches, the two stages of the reset synchronizer (flops
without scan, clear pins from ``core_rst_n``), every output port, the
clock-gating checks at the group roots and the clock network.

Three constructs
----------------

Each was written as a query in ``constraints/shift.sdc`` and timed on the
r12 layout at SS with ``make port-search-time`` (every 100th data port, 45
ports, 31 of them inputs), in sessions of their own on a machine that ran
other jobs beside them. The committed constraints were timed the same way
in this session.

============================================ ============ ======= ======== ========
``shift`` constraints                        arrivals     tags    mean ms  input ms
============================================ ============ ======= ======== ========
r07, as committed then (r06 layout)          23.3 million 70,128  6,642    9,635
r11, as committed then (r10 layout)          33,716,673   106,568 11,203   16,256
as committed, r12 layout                     35,471,289   106,568 9,225    13,385
A: each load of a register or SRAM output    13,167,314   106,568 6,127    8,889
on no path to a live check disabled
(41,951 loads)
B: A, and the same for loads of gates on     1,309,990    106,568 479      691
live paths (9,689), and each idle check that
no input reaches (12,612)
C (adopted): one path through the idle       2,361,112    106,568 953      1,379
logic (125,011 pins)
============================================ ============ ======= ======== ========

A, B and C were timed with the constraints of commit 7e78744; commit
0a312f9 adds the invalidation described below, which changes delays on idle
paths only. The tag count stays, because the constraints time the whole
graph once (for the budgets' mean clock arrival) before the pins are
disabled.

A is what we set out to do. It left a third of the arrivals, because the
gates that lead to an output port or a scan input also feed the idle logic,
and they pass every register's arrivals on. B cuts those loads too, and the
search then takes 0.7 s an input, about as long as in ``func``. But sign-off
does not accept B: ``signoff --early`` on the placed layout (with the
construct active there) listed 11,977 idle checks as unconstrained
endpoints, as OpenSTA's ``check_setup`` does for a check with a setup arc
and no clocked arrival, disabled or not; A already left 1,812 such checks.
The ``constrained`` check requires that nothing is unconstrained.

C keeps one clocked path to every idle check. In the logic that leads only
to idle checks, each gate keeps its first input that is not constant in
shift and loses the others, and the loads that registers, SRAMs and gates on
live paths send into that logic are disabled. Following the first
non-constant input back always ends at a register, an SRAM, an input port
or a gate on a live path, so each idle check keeps a clocked arrival. Gates
on live paths keep all their inputs, gates in the fanout of an input port
keep the inputs that the ports reach, and constant pins are left alone,
since disabling them changes the slew of the group roots (seen on a first
version of C, whose shift ``hold.rpt`` differed from r12's by fractions of
a picosecond from the group roots on).
On the r12 layout C disables 125,011 pins.

The budgets' mean clock arrival times the design before the pins are
disabled, and the timer keeps the delays that it found then. A session that
reads the resolved constraints (the hand-off file) disables the pins first,
so gates with disabled inputs take their output slew from the kept arc, and
the slacks of idle checks came out up to 10.8 ps apart at SS (490 of them
over the 3 ps of ``make check-handoff-sdc``). The constraints therefore
invalidate the delays and arrivals after disabling the pins. That session
also lists every disabled pin as the end of a path with no slack. Our own
session does not list them, and the hand-off check now passes a pin that
one table lists with no slack and the other leaves out.

Before the tree the timer holds no arrivals apart by register: on the placed
layout every variant had the same 1,374,354 arrivals as the committed
constraints, and C doubled each search (0.35 s to 0.7 to 0.9 s), because
each disabled pin is looked up as the search passes. So the construct is
made only once the tree is built, as the group clocks are, and our own
placed sessions leave it out. The sign-off command, however, sets
``clock_tree_built`` in every session, so ``signoff --early`` runs it on the
placed layout as well (see below).

Checks before adopting
----------------------

Slacks. ``scripts/sdc_slacks.tcl`` timed every path group, port and
endpoint of the r12 layout at SS and at FF with the committed constraints
and with C, each in a session of its own, with sign-off's copy of the
sequential libraries (its clock gates pass the clock with SE at 1, so the
registers behind the 90 clock gates are clocked as sign-off times them; the
kit's view leaves 4,978 of them unclocked in a plain OpenSTA session). Of
43,731 slacks at each corner, the 19,308 of live checks (scan inputs,
lock-up latches, the reset synchronizer, the group roots' clock-gating
checks, the SRAMs' clock pins) and the 1,378 of output ports are equal at
both corners. What changed lies on paths to idle checks: 17,036 idle checks
at SS (16,903 at FF), 1,755 input ports (1,669), whose worst path ends at an
idle check, by up to 5.1 ps (2.3 ps), and 4 path groups (3) by up to 0.9 ps
(1.0 ps), for the same reason. Every idle check keeps a setup path; 1,786
keep no hold path, since the one path that reaches them crosses between
group clocks, where hold is false. Slews behind a disabled input now come
from the kept arc alone, so 4 hold slacks at SS and 18 at FF, all on paths
to idle checks, are up to 0.19 ps smaller; every other changed slack is
larger.

Reports. ``signoff run signoff/iocu.toml --only slack`` on the r12 layout
with these constraints passed 42 of 42 items. Its ``shift`` reports against
r12's: ``hold.rpt``, ``min_period.rpt``, ``min_pulse_width.rpt``,
``max_skew.rpt``, ``max_capacitance.rpt`` and ``max_fanout.rpt`` are r12's
byte for byte at SS, TT and FF. ``setup.rpt`` lists paths from input ports
to idle D pins (``dma1_rready`` to ``u_dma_port1.beat_data[2][106]`` at the
top of ``scan_group0``). At SS they end at the same pins and 17 of the 22
are 0.1 to 2.5 ps better, because a gate on them whose other inputs are
disabled takes its output slew from one arc; at TT and FF near-equal paths
change places. ``max_slew.rpt`` names the same worst pin, the input of a
functional hold buffer (``hold17677/A``), at 300.839 ps against 300.850 ps
at SS (194.784 against 194.817 at TT) for the same reason, and is equal at
FF. The figures: ``shift`` setup +1,732.0 ps at SS (r12 +1,731.6), +1,816.5
at TT and +1,858.0 at FF, hold +31.8, +19.0 and +11.9 ps, all as in r12 but
the first.

Hand-off constraints. ``make check-handoff-sdc`` on the r12 layout, with
the hand-off files written from these constraints: every slack agrees in
``func`` within 1.085 ps (SS) and 0.384 ps (FF) and in ``shift`` within
-0.670 ps and 0.642 ps, as in r12, and ``make check-handoff-sdc-fails``
fails on both broken copies (250 and 266 slacks off). The hand-off
``iocu_shift.sdc`` names the 125,011 disabled pins in one command (1.5 MB).

The hold false paths between the group clocks still match paths: inputs
budgeted on every group clock reach flops of one group, registers of one
group reach outputs budgeted on every group clock, and group 0 heads the
later groups' chains with their lock-up latches.

Sign-off
--------

``signoff run signoff/iocu_shift_audit.toml --only clocks,sdc,constrained,exceptions``
ran the audit of ``shift`` alone on the r12 layout, with the constraints of
commit 7e78744 (C without the two invalidating lines, which change delays on
idle paths only). Its three timing sessions took from 19:43 to 19:56, and
the audit then took 25 minutes to list the design's data pins and
startpoints, and searched the 4,447 ports of its first round (without the
path exceptions) from about 20:22 to 21:52: about 48 ports a minute, 3,100
inputs at 1 to 1.5 s and the outputs in a fraction of that. In r12 the same
round had searched 344 ports after 2.8 hours. Its second round (with the
exceptions) began at 21:53; over its first 160 ports it searched about 25
a minute, half the first round's rate, as on the placed layout. At that rate it ends near 00:15,
about 4.3 hours after the audit began, beside the 4.1 hours of the ``func``
audit in r12, so a whole run that starts with the flow should end within
about five hours. It had not ended when this record was written, so its
verdicts are not known here; the timing sessions and the first round ran on
a machine that ran other jobs beside them. The configuration has no
``func`` mode, so ``sdc`` is bound to fail on the limits that name ``func``,
as in r07's run of ``func`` alone; the other three checks are judged on
``shift`` alone.

``signoff --early`` in CI (clean clone of 7e78744) runs the construct on the
placed layout, since sign-off sets ``clock_tree_built`` in every session,
and passed ``sdc`` (21 of 21), ``constrained`` (19 of 19) and
``exceptions`` (3 of 3), with the note::

    note: paths through the arcs disabled at constraints/shift.sdc:188 are not timed

Its ``shift`` audit took 98 minutes against 64 in r12's CI run: on the
placed layout the disabled pins save nothing and double each search, and
the machine ran these measurements beside it.

An early run with the final constraints (commit 0a312f9) on the same placed
layout, in a folder of its own, found no unconstrained endpoint in
``shift`` and had finished the first round of its ``shift`` audit (4,447
ports in about 15 minutes) when this record was written.

Shift peak. ``signoff run signoff/iocu_shift.toml --only power,ir`` on the
r12 layout with these constraints gave 28.511 mW and 1.148% drop on VDD,
every power and drop figure of its report equal to r12's in all digits, so
the disabled pins change nothing that the power analysis reads.

Proof
-----

The construct rests on ``scan_en`` staying 1 through every shift, as do the
hold false paths between the group clocks. The testbench asserts it in every
run that shifts: the shift at the end of the ``reset`` run (a bench run),
the shift-power workload, and the shift simulation of the netlist through
every chain. ``make bench-scan-en-fails`` and ``make
shift-sim-scan-en-fails`` lower ``scan_en`` for one ``scan_clk`` period in
the middle of a shift and pass only when both benches fail on it. The
integration notes state it as a requirement on the test program.

What was not checked
--------------------

* A whole sign-off run with both modes on these constraints; it is the next
  release build.
* The TT corner in the slack comparison.
* The verdicts of the routed ``shift`` audit, which had not ended.
* The electrical check in ``shift`` apart from the reports above. Slews
  behind a disabled input come from the kept arc alone in ``shift``;
  ``func`` checks every net with all its arcs.
