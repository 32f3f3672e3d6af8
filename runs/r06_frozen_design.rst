r06: the frozen design
======================

The RTL frozen at commit 4f91698 (the data path without the 16 unread
``mask_hold`` bits) taken from synthesis to GDS with the outline frozen in
commit 15578bf, then judged by every sign-off check but the four that share
the constraint audit (r05), by the shift-peak power run, and by the
project's own checks on the final layout:

    signoff run signoff/iocu.toml -j 4 --only lock,design,bench,mutants,coverage,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,electrical,goals
    signoff run signoff/iocu_shift.toml --only power,ir -j 4
    make check check-floorplan; make check-floorplan FLOORPLAN_STAGE=6_final
    make check-scan shift-sim xsim-layout SCAN_STAGE=6_final
    make check-stagger STAGGER_STAGE=6_final; make clock-report CLOCK_STAGE=6_final
    make equivalence-final; make handoff

Of the 24 sign-off checks, 23 passed and ``rtl`` failed with the same 1,008
registers of the DMA ports as in r05 (``signoff/pending``); its note on the
RTL registers without a partner is gone. The shift run passed ``power`` and
``ir``.

==================================== ================================================
figure                               value
==================================== ================================================
setup slack, func SS / TT / FF       +84.2 / +254.4 / +319.1 ps
hold slack, func SS / TT / FF        +8.1 / +3.2 / +1.5 ps
setup slack, shift SS / TT / FF      +1,708.7 / +1,792.0 / +1,838.1 ps
hold slack, shift SS / TT / FF       +22.5 / +14.1 / +9.9 ps
power, functional peak               44.49 mW (SRAMs 20.61, clock 7.08)
power, shift peak                    27.64 mW (SRAMs 20.00, clock 1.20)
static IR drop, functional peak      VDD 1.257% (8.8 mV), VSS 1.112%
static IR drop, shift peak           VDD 1.154% (8.1 mV), VSS 1.036%
placed cells (fill aside)            87,284, 57.8% of the core with the macros
SLVT share                           0.7% of 86,839 cells
global route                         25 tracks over on 25 edges, none short
detailed route, DRC                  0 router violations, 0 deck violations
coverage, mutants                    lines 99.8%, branches 99.4%; 30 of 30, 20 of 20
==================================== ================================================

Both peaks of IR drop lie at the low byte-mask SRAM in the middle of the die
(``doc/images/ir_func.png``, ``doc/images/ir_shift.png``). Hold at FF is only
1.5 ps above the bar. The flow repairs hold with a 10 ps margin on its own
estimate, and the extracted layout gives less.

The project's own checks, all passed:

=============================== ====================================================
check                           result
=============================== ====================================================
placed timing (func, SS)        WNS +87.9 ps before the tree
floorplan at placement          utilization 54.2%, outline 1.500, pins on their edges
scan on the final layout        24 chains of 732 or 733, groups of 4,398 / 4,398 /
                                4,397 / 4,397, each chain behind a lock-up latch
shift through every chain       pass on the final netlist
reset from X                    55 control outputs known in 40 cycles, final netlist
equivalence with the RTL        the final netlist, EQUIVALENT
stagger, smallest gap           307 ps at FF, 636 ps at SS (at least 300)
clock skew, whole domain        27.2 ps at SS, 19.8 ps at FF (per group 6 to 25)
clock latency, mean             320.2 ps at SS, 181.2 ps at FF
=============================== ====================================================

The stagger comes from estimated wire parasitics; the clock figures from the
extracted SPEF. The smallest gap fell from 326 ps (r03) to 307 ps, between
groups 2 and 3 at FF, where the derated delay line spreads group 3's arrivals
over 382 ps.

``make handoff`` wrote the GDS, the abstract LEF, Liberty models for SS, TT
and FF, the netlist, SPEF, both modes' constraints, the chain and group order
and the IR maps to ``build/handoff``. The models were written one corner a
session. The first entry of the rising delay table of ``cbus_resp_valid``
after ``core_clk`` is 520 ps at SS and 280 ps at FF.

Not run: ``clocks``, ``sdc``, ``constrained`` and ``exceptions``, whose audit
would take over 18 hours (r05), and so no whole run with
``--record``; ``runs/signoff.csv`` holds the figures of r05.
