r09: the three-table design in the frozen outline
=================================================

The RTL frozen again at commit 5867e6b (snoop slots, tracker entries held
only for the memory round trip, return rows; depth 24) taken from synthesis
to GDS in the outline of the first freeze with the flow of commit 1fa4c65,
then judged by a whole sign-off run and the project's own checks:

    make final FLOW_CORES=8
    signoff run signoff/iocu.toml -j 4 --record --out build/signoff/iocu
    signoff run signoff/iocu_shift.toml --only power,ir -j 4 --out build/signoff/iocu_shift
    make check check-floorplan check-scan
    make check-floorplan FLOORPLAN_STAGE=6_final
    make check-scan shift-sim xsim-layout SCAN_STAGE=6_final
    make check-stagger check-stagger-fails STAGGER_STAGE=6_final
    make clock-report CLOCK_STAGE=6_final
    make equivalence-final handoff
    make -k check-views; make check-views-fails

Pin access at the SRAM pairs
----------------------------

The first route of the new netlist, on r08's floorplan, ended with 226
violations after four rounds of the detailed router, which reported "pins or
wires hemmed in by obstructions or supply wires" at two places only: the pin
edges of the write-data pair's eastern macro (x = 158.1 um, 120 markers) and
the read-return pair's eastern macro (x = 172.4 um, 88), all on M4, a third of
them shorts between a pin's net and the macro's M4 supply bar in line with the
pin. The same places had routed cleanly with the first freeze's netlist, so the
layout was on the edge there. A wider keep-out beside the pins (4.32 um
against 2.16 um) changed nothing (256 markers), which ruled out crowding by
cells.

The markers moved with the pair by single sites, so we compared the pin
columns with the M5 track grid, counted inward from each column's centre:

======================= ============= ================= =========
pin column              run           nearest M5 track  markers
                                      inward (nm)
======================= ============= ================= =========
write data, eastern     first route   16                120
write data, eastern     trial 1       34                1
write data, eastern     trial 2       40                314
read return, eastern    first route   16                88
read return, eastern    trial 1       28                9
read return, eastern    trial 2       40                314
read return, western    first route   24                0
read return, western    trial 1       12                145
read return, western    trial 2       36                0
======================= ============= ================= =========

Where the track passes too near inside the column, or too near the edge from
outside for the mirrored macro, the router lands a via on the 24 nm pin and
its M4 landing reaches the supply bar. The floorplan now gives each pair the
site, and its eastern macro a gap of up to seven sites, at which the western
columns see the track 24 to 36 nm inward and the eastern ones 30 to 36 nm
(``flow/macros.tcl``). With that the router ended with no violation, and
the hold repair on the extracted layout routed cleanly as well.

Results
-------

=================================== ==============================================
figure                              value
=================================== ==============================================
synthesis                           74,630 cells, 19,231 flops, 10,995 um2
placed setup (func, SS)             WNS +97.1 ps, TNS 0
utilization at placement            58.4% (target 56%, open)
global route after repair           85 edges one track over (M6 75, M4 6, M2 4)
detailed route                      0 violations
cells after repair, fill aside      94,891, SLVT 1.8%
scan                                24 chains of 801 or 802 flops, groups of
                                    4,808 / 4,807 / 4,807 / 4,807
smallest stagger gap                726 ps at SS, 373 ps at FF
clock skew, whole domain            36.5 ps at SS, 22.4 ps at FF
clock latency, mean                 339.3 ps at SS, 194.9 ps at FF
shift through every chain           pass on the final netlist
reset from X                        55 control outputs known, final netlist
equivalence with the RTL            the final netlist, EQUIVALENT
=================================== ==============================================

The overflow grew from 8 edges on r08's netlist to 85 with this one, on M6
above the intervention pair and along the north band, where the 8:1 mux
gathers the cores' data: the new netlist fills the outline to 58.4% against
54.0%. Detailed routing closes it, but zero overflow before detailed routing
was not reached.

Slew after the hold repair
--------------------------

The first whole sign-off run of this layout failed ``electrical`` on one pin
in both modes at SS, and it was stopped there:

    fail slew/func/SS: 1 pins over; worst hold18292/A 0.3326 ns (at most 0.32)

``hold18292`` is a buffer that the hold repair on the extracted layout had
inserted far from its driver, and nothing after that stage repaired slew.
The stage now runs ``repair_design`` after the hold repair (one buffer added,
one cell resized), and the layout was rebuilt from routing. The figures
above and below are from the rebuilt layout.

Sign-off
--------

The whole run of the rebuilt layout (``signoff run signoff/iocu.toml -j 4
--record``) ran every check. Its constraint audit, which r07 timed at over
14 hours in ``shift``, was stopped after the other checks had been judged,
so ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` end in an error
and stand in ``signoff/pending``. The shift-peak run
(``signoff/iocu_shift.toml --only power,ir``) passed both checks.

    PASS  slack        42 of 42 items passed, 2250 s
    PASS  electrical   13 of 13 items passed, 2244 s
    PASS  drc          3 of 3 items passed, 3606 s
    PASS  mutants      2 of 2 items passed, 3750 s
    OPEN  rtl          5 of 6 items passed, 3460 s
            fail registers: 1008 of 19295 registers' next states differ from the RTL: u_dma_port0.line_address[12], ...
    OPEN  clocks       0 of 1 items passed, 2628 s
            error run: openroad exited with -15: no output
    SIGNOFF OPEN iocu (not signed off): 23 passed; open: rtl, clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``. ``rtl`` fails on the same
1,008 registers of the DMA ports as in r05 and r06, which
``make equivalence-final`` proves equal.

=================================== ==============================================
figure                              value
=================================== ==============================================
setup slack, func SS / TT / FF      +84.0 / +266.9 / +346.8 ps
hold slack, func SS / TT / FF       +31.8 / +19.0 / +12.1 ps
setup slack, shift SS / TT / FF     +1,677.3 / +1,818.0 / +1,857.8 ps
hold slack, shift SS / TT / FF      +31.8 / +19.0 / +12.1 ps
power, functional peak              46.43 mW (SRAMs 20.91, clock 7.71)
power, shift peak                   28.47 mW (SRAMs 20.0, clock 1.37)
static IR drop, functional peak     VDD 1.27% (8.9 mV), VSS 1.10%
static IR drop, shift peak          VDD 1.169% (8.2 mV), VSS 1.011%
=================================== ==============================================

Both IR peaks lie at the low byte-mask SRAM in the middle of the die
(``doc/images/ir_func.png``, ``doc/images/ir_shift.png``). The functional
peak is the workload run: all six DMA ports offered traffic in every cycle
and every core requesting in every cycle, which the bench measured as 0.333
grants, 0.505 DMA beats (0.252 read, 0.253 write) and 1.283 memory beats
(0.718 read, 0.565 write) per cycle. Timing and power rest on the SRAMs'
typical-only view and their assigned power, so they are estimates.

The bench's at-limit run with seeds 1 to 5, run while the bench was written,
gave 4.000, 4.000, 4.000, 4.005 and 4.000 cycles per line; sign-off runs
seed 1.
