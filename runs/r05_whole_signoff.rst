r05: first whole sign-off run
=============================

The first run of every sign-off check on the routed design, in ``func`` and
``shift`` at SS, TT and FF (``signoff run signoff/iocu.toml -j 8 --record``),
on the RTL of commit 5681a83 with the outline already fixed as at RTL freeze.
The layout is the one of run r04 (the same DEF, byte for byte, from a clean
build). It wrote ``runs/signoff.csv``.

The verdict was SIGNOFF FAIL, with 21 checks passed and 7 failed:

=============== ======= ===============================================================
check           verdict cause
=============== ======= ===============================================================
structure       FAIL    24 lock-up latches, 26 constant outputs and 6 unread inputs
                        that the interface specification intends, but not yet listed
crossings       FAIL    core_rst_n into the reset synchronizer, not yet listed
rtl             FAIL    1,008 registers of the DMA ports "differ" (see below)
clocks          ERROR   the constraint audit was stopped after 106 minutes
sdc             ERROR   the same audit
constrained     ERROR   the same audit
exceptions      ERROR   the same audit
=============== ======= ===============================================================

Everything else passed: lock, design, bench (16 of 16), mutants (30 of 30 and
20 of 20), coverage (lines 99.8%, branches 99.4%), gatesim (24 of 24), equiv,
lvs, drc (0 violations), placement, size, grid, routing (0 router
violations), macros, parasitics, corners, electrical (13 of 13), slack (42 of
42), power, ir and goals. Some figures from ``report.json``:

==================================== ================================================
figure                               value
==================================== ================================================
setup slack, func SS / TT / FF       +132.4 / +276.5 / +339.3 ps
hold slack, func SS / TT / FF        +27.1 / +13.1 / +4.2 ps
setup slack, shift SS / TT / FF      +1,755.6 / +1,824.5 / +1,860.9 ps
hold slack, shift SS / TT / FF       +38.9 / +22.0 / +9.2 ps
power at the functional peak         44.38 mW (SRAMs 20.63, clock 6.98)
static IR drop, functional peak      1.259% (8.8 mV), limit 2.4%
placed cells, utilization            86,858, 57.5% with the macros
wire length                          660,373 um, none on M8 or M9
==================================== ================================================

The structure and crossings items are now listed in the sign-off
configuration with their reasons, and run r06 passes both checks.

The ``rtl`` check compares the final netlist with the RTL register by
register. All 1,008 registers that it reports as different lie in the six DMA
ports, in ``slot_line`` (an unpacked array ``logic [39:6] slot_line [5]``) and
in the ``line_address`` bits that it feeds. For each slot the netlist has bits
6 to 39 and the check's reading of the RTL has 34 bits numbered from 0, so
``slot_line[s][34..39]`` exist only in the netlist and the other bits are
paired one bit apart from their partners. Our own equivalence run on the final
netlist (``make equivalence-final``) proves it equal to the RTL, and sign-off's
``equiv`` (final against synthesized netlist) and ``gatesim`` (the bench on the
final netlist) pass, so the row in ``signoff/pending`` is marked as a fault of
the command. The same check also noted 16 registers of the RTL without a
partner, the low 16 bits of ``mask_hold`` in the data path, which nothing read
and synthesis had dropped. Commit 4f91698 removed them from the RTL.

The four checks that read the constraints of the routed layout share one
audit, which runs on a single thread for each mode. In ``func`` it took about
1.4 s a port and had 4,423 of the 4,484 ports through its first pass after 106
minutes, when it started a second. In ``shift``, where every data port carries
an input or output delay for each of the four stagger group clocks, it took
about 15 s a port and had done 413. At that pace the shift audit alone would
need more than 18 hours, so both were stopped, and the four checks ended in
an error. They stay open in ``signoff/pending`` as a fault of the command.
What stands in for them: ``signoff --early`` runs the same audit on the placed
layout with ideal clocks in CI and passes ``sdc``, ``constrained`` and
``exceptions`` (it does not run ``clocks``); the flow's own check finds no
unconstrained endpoint and no constraint that matches nothing; and for
``clocks``, ``make clock-report`` and ``make check-stagger`` give the register
arrivals by group (run r06).

Not run here: the shift-peak power and IR drop (a second configuration,
``signoff/iocu_shift.toml``, run in r04 and r06).
