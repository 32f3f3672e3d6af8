# Painswick-IOCU

Painswick-IOCU is the I/O coherency unit and shared-bus arbiter of an
eight-core communications processor. It arbitrates the coherent bus among the
eight cores and six AXI4 DMA ports, snoops every granted request, combines the
eight snoop responses by the MESI rules, and moves each line between memory,
the cores and the DMA ports. It caches nothing. The block is one flat level,
`iocu`, in SystemVerilog, taken to layout in ASAP7 at 850 MHz with
staggered-shift scan and eight SRAM macros.

This is release 1.1 of the block, and it is **not signed off**. Release 1.0
(run r10, commit d9f3e81) stays buildable from its commit. The figures below
come from run r12, the release build: commit 2a7eb67 cloned with an empty
`build/` and built by `make signoff` (synthesis, the flow to GDS, the whole
sign-off run, the project's own checks on the final layout, the shift-peak
run, the hand-off views and their checks), and `signoff run
signoff/iocu.toml --release` on the same build. It reproduced the layout of
run r11 exactly. The whole sign-off run ends SIGNOFF OPEN: 24 checks passed,
`rtl` among them, and the four that did not are the checks of the
constraint audit, a fault of the sign-off command listed in
`signoff/pending`. Their `func` audit ran to its end in 4.1 hours, but the
`shift` audit needs about 17 hours for its first pass alone on the routed
layout and was stopped, and the four checks end in its error. The release
run ends SIGNOFF FAIL on those four checks alone, since a release admits
nothing open (25 passed, the record of figures among them).
One target of our own stays open: global routing ends 3 edges one track over
before detailed routing.

Since 2a7eb67 the `shift` constraints time only what is live in scan shift
(run r13, commits 7e78744 and 0a312f9). On r12's layout a search of the
constraint audit from an input takes 1.4 s where it took 13.4 s, every slack
of a live check is unchanged at SS and FF, and the shift-peak power and IR
figures are equal. The `shift` audit of that layout alone searched its first
round of 4,447 ports in about 1.5 hours where r12's had searched 344 ports
in 2.8 hours, and at the rate of its second round it needs about 4.3 hours
in all, beside the 4.1 hours of the `func` audit. No whole sign-off run has
judged the new constraints yet: that is the next release build. The layout, the netlist and every
figure in the table below are r12's. The runs are in `runs/`.

![placed design](doc/images/iocu_placed.png)

Placed design (runs r11 and r12, the same layout): intervention SRAMs 90
rows below the north edge with the rows above them left to the router,
byte-mask SRAMs in the middle with the tracker, read-return SRAMs east, and the write-data SRAMs 40 rows
above the south edge between the pins of DMA ports 2 and 3, both halves
facing west. The M6 and M7 wiring of the routed design is in
`doc/images/iocu_final.png`, the global-route congestion of r06, r09, r10 and
r11 in `doc/images/congestion_r06.png` to `congestion_r11.png` (r12's map is
r11's pixel for pixel), and the IR
drop maps in `doc/images/ir_func.png` and `doc/images/ir_shift.png`.

## Targets and results

Timing and power figures rest on the SRAMs' typical-only timing view (with a
10% derate) and on their assigned power, so they are estimates. Every figure
is from r12 (commit 2a7eb67) unless the table names another run; r12's
layout and sign-off figures equal r11's.

| target | required | measured | run |
|---|---|---|---|
| clock, both modes | 1.176 ns and 10 ns at SS, TT, FF, 5% OCV, 35/8 ps uncertainty | setup +138.2 ps (func, SS), hold +11.9 ps (FF, both modes), 42 of 42 slack items passed | r12 |
| placed timing bar before the tree | WNS no worse than -59 ps | +151.7 ps (CI's clean build of 2a7eb67) | r12 |
| throughput, workload run | at most 4.0 cycles per line | 3.128 | r12 |
| throughput at the longest allowed round trip | at most 4.0 cycles per line | 4.000 (seed 1; seeds 2, 3 and 5 also 4.000, seed 4 4.005) | r12, r09 |
| static IR drop, functional peak | 2.4% of each rail | VDD 1.259%, VSS 1.164% | r12 |
| static IR drop, shift peak | 2.4% of each rail | VDD 1.148%, VSS 1.090% | r12 |
| power, functional and shift peak | | 46.24 mW and 28.51 mW (SRAMs 20.87 mW in the functional peak) | r12 |
| placed cells | about 48,000 (limit 96,000); corrected plan 95,400 (specification, section Cells by unit) | 95,091 after the tree and repair, taps and fill aside | r12 |
| tracker depth | 24 to 32 | 24 | RTL freeze |
| utilization | 56% | 54.1% at placement | r12 |
| outline | width 1.5 x height, from 56% at RTL freeze; die 29,100 to 29,400 um2 | 209.79 x 139.86 um (29,341 um2), core 205.47 x 135.54 um | RTL freeze of 5867e6b |
| SLVT share | at most 35% of cells | 2.1% | r12 |
| scan | 24 chains in 4 groups of 6, a quarter of the flops per group | 24 chains of 801 or 802, groups of 4,808 / 4,807 / 4,807 / 4,807 | r12 |
| stagger between adjacent groups | at least 300 ps at SS and FF | 374 ps at FF, 715 ps at SS (smallest gaps, extracted) | r12 |
| shift simulation through every chain | pass | pass on the final netlist | r12 |
| no unknown control output after reset | pass | pass on the RTL and the synthesized netlist (CI's run of 2a7eb67) and on the final netlist (r12) | r12 |
| equivalence with the RTL | proved | proved on the final netlist (r12) and the placed netlist (CI's run of 2a7eb67); on the synthesized netlist in r11 | r12, r11 |
| clock skew, whole domain | | 34.0 ps at SS, 21.6 ps at FF | r12 |
| routing | no overflow, no DRC marker | 3 edges one track over before detailed routing (open), 0 router violations, DRC passed | r12 |
| bench, mutants, coverage | pass; 85% of 30, 70% of 20; 90% | 16 of 16 bench items; 30 of 30 and 20 of 20; 99.87% of lines, 99.84% of branches | r12 |
| crossings, structure, equiv, LVS, `rtl` | `signoff` | passed | r12 |
| `clocks`, `sdc`, `constrained`, `exceptions` on the routed layout | `signoff` | open (tool): in r12 the `func` audit ran to its end (4.1 hours) but the four checks end in the error of the stopped `shift` audit, which had searched 344 of 4,423 ports of its first pass after 2.8 hours; with the shift constraints of r13 the `shift` audit alone on r12's layout searched its first round of 4,447 ports in about 1.5 hours and needs about 4.3 hours in all at its second round's rate (not finished when this was written); `signoff --early` passes `sdc`, `constrained` and `exceptions` with them on the placed layout in CI | r07, r11, r12, r13 |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, chains, IR maps | built; the LEF matches the final DEF, the SS and FF models are within 10.9 ps of the flat block, the hand-off SDCs time as ours within 1.1 ps on every slack in both modes at SS and FF; each check failed on its bad input in r11 | r12, r11 |

## RTL freeze

The RTL was frozen again at commit 5867e6b for the three-table architecture.
Synthesis gives 74,630 cells (19,231 flops) and 10,995 um2 of standard cells,
and the eight SRAMs take 1,796 um2 at their LEF outlines. The outline follows
that freeze at 56% utilization (specification, section Area and outline):
die 209.79 x 139.86 um, core 205.47 x 135.54 um. One declaration changed
after the freeze, with no change of function, because the sign-off's `rtl`
check paired 1,008 registers wrongly: the write slots' line addresses
(`slot_line`) are numbered from 0 and hold address bits 39 to 6. A later RTL
change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the interface specification and the specification with its derived
sizes and the planned size corrected by unit, the design review (including
the review of the three-table architecture, R3-1 to R3-8), the two protocol
models, the reference model and self-checking testbench, the RTL at depth 24
and its freeze, both throughput runs at or under four cycles a line,
constraints for both modes, the flow from synthesis to GDS with a floorplan
that places the SRAMs, pins and clock root in the outline of the freeze,
utilization at 56% or under, scan groups, chains and four group trees, hold
repaired on the extracted layout, the stagger measured on the extracted
layout, the `rtl` check, the hand-off views with constraints that stand alone
and their checks, the integration notes, CI, the release build from a clean
checkout (r12), the bench's assertion that `scan_en` stays 1 through every
shift, which now runs in the bench's `reset` run and in the shift simulation
of the netlist and fails on its bad input in both, and `make signoff`
building and checking the hand-off views beside the audits.

Open, each with its figure in `signoff/pending` where it is a row there:

- `clocks`, `sdc`, `constrained` and `exceptions` on the routed layout (tool
  rows): the audit behind them searches one port at a time, twice (before
  and after the path exceptions). In the release build (r12) its `func` pass
  ran to its end in 4.1 hours, but its `shift` pass needed about 17 hours
  for its first round, and the four checks ended in its error. The shift
  constraints of r13 cut its search from an input from 13.4 s to 1.4 s.
  The `shift` audit alone on r12's layout searched its first round in about
  1.5 hours and, at its second round's rate, needs about 4.3 hours in all,
  beside the `func` audit's 4.1. The rows stay until a whole run judges the
  four checks;
- global route: 3 edges stay one track over before detailed routing (9
  after the first route), all on M6 over the western write-data SRAM, where
  its read data and the eastern half's write data cross it. The placer's
  seed is 2: seeds 1 to 7 on this netlist and floorplan left 25, 3, 8, 4, 4,
  9 and 16 edges, so the figure rests on that draw. Detailed routing ends
  with no violation;
- the at-limit throughput has no margin: 4.000 is the exact optimum at a
  round trip of 4 x depth - 1, and one of five seeds gives 4.005;
- the cell count after the tree and repair (95,091) is twice the
  requirement's 48,000 and 909 under the 96,000 limit; the specification
  (section Cells by unit) corrects the plan by unit;
- CI takes about 100 minutes against the 20-minute aim, set by the `shift`
  audit of `signoff --early` (98 minutes in the clean CI run of 7e78744,
  64 in that of 2a7eb67). Sign-off runs the shift constraints' disabled pins
  on the placed layout too, where they save no arrivals and double each
  search, and the machine ran the r13 measurements beside it.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It needs the sign-off command `signoff` (installed on the machine), the
OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, and the team's
synthesis, layout, simulation and equivalence tools, whose names, versions and
commands are in [tools/README.rst](tools/README.rst). `make ci` runs
synthesis and the flow through placement, then `signoff --early` on the
placed DEF beside the rest: the testbench, its mutants and coverage through
`signoff`, the flow's checks (constraints, floorplan, scan), the equivalence
of the placed netlist with the RTL, and the scan shift and reset simulations
with their bad inputs. On a clean clone of commit 7e78744 with an empty HOME
it passed in 103 minutes (6,200 s) on a machine that ran the r13
measurements beside it, most of them in the `shift` audit of `signoff
--early` (98 minutes; r07, r11 and r13 explain why the audit takes that
long). Of what CI runs, the later commits change only the shift
constraints, which now also invalidate the delays after disabling the pins;
an early run of them on r12's placed layout found no unconstrained endpoint
(r13).
`make model` runs the protocol models (outside CI; it needs Debian's `rumur`).

`make signoff` rebuilds the design from a clean `build/` to GDS and runs the
whole sign-off and the shift-peak power and IR run, and beside them the
project's own checks on the final layout (floorplan, scan, shift and reset
simulations, stagger and its bad inputs, clock report, equivalence of the
final and of the synthesized netlist) and the hand-off views with their
checks and bad inputs (`make handoff-views`, `check-views` and
`check-views-fails`); the IR maps of the hand-off come last (`make handoff`),
from the two sign-off runs. The whole sign-off run takes as long as its
constraint audit, about 4 hours in `func` (run r12); `signoff/iocu_func.toml`
and `signoff/iocu_shift_audit.toml` run the audit of one mode alone. `make grt`
runs the flow to global routing, where a floorplan is judged.
`make handoff` writes the GDS, abstract LEF, Liberty models for SS, TT and FF,
netlist, SPEF, constraints for both modes (written from the final timing
session, so that they need no other file), chain and group order and IR maps
to `build/handoff`, and `make check-views` compares the LEF with the final
DEF, the models with the flat block's port timing, and the hand-off
constraints with ours on every slack of the final layout. Of these views the IR
maps rest on the SRAMs' assigned power and the Liberty models' minimum period
on their typical-only timing view, so both are estimates; the port arcs of the
models, the LEF, GDS, netlist, SPEF and constraints do not rest on the SRAM
models (see the integration notes, section SRAM macros).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, reference model and SRAM models |
| `model/` | Murphi models of the protocol and the tracker pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the flow settings and hooks |
| `scripts/` | the project's own checks and pictures |
| `tests/cases/` | small benches and bad inputs for the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table and records |
| `tools/` | what names the team's tools |

`build/` is made by the flow and is never committed. The block is one flat
level with no hardened partition, so there is no flat timing across a
hierarchy to check.
