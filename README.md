# Painswick-IOCU

Painswick-IOCU is the I/O coherency unit and shared-bus arbiter of an
eight-core communications processor. It arbitrates the coherent bus among the
eight cores and six AXI4 DMA ports, snoops every granted request, combines the
eight snoop responses by the MESI rules, and moves each line between memory,
the cores and the DMA ports. It caches nothing. The block is one flat level,
`iocu`, in SystemVerilog, taken to layout in ASAP7 at 850 MHz with
staggered-shift scan and eight SRAM macros.

This is release 1.2 of the block. The figures below come from run r14, the
release build: commit 866901b cloned with an empty `build/` and built by
`make signoff` (synthesis, the flow to GDS, the whole sign-off run, the
shift-peak run), then the project's own checks on the final layout and the
hand-off views from commit 72afcd3 on the same build (72afcd3 changes only
the floorplan check's scan item and `signoff/pending`, which no stage of the
flow reads). The whole sign-off run (signoff 1.6d) ends **SIGNOFF PASS iocu:
27 passed**, the four checks of the constraint audit (`clocks`, `sdc`,
`constrained`, `exceptions`) among them, which ran to their end on the
routed layout in two hours; their pending rows are gone. `signoff run
--release` was not run on this build. One target of our own stays open:
global routing ends 10 edges one track over before detailed routing.
Releases 1.0 (r10, d9f3e81) and 1.1 (r12, 2a7eb67) stay buildable from
their commits. The runs are in `runs/`.

![placed design](doc/images/iocu_placed.png)

Placed design of run r12 (r14's floorplan is the same; its picture was not
redrawn): intervention SRAMs 90 rows below the north edge with the rows above
them left to the router, byte-mask SRAMs in the middle with the tracker,
read-return SRAMs east, and the write-data SRAMs 40 rows above the south edge
between the pins of DMA ports 2 and 3, both halves facing west. The M6 and M7
wiring of r12's routed design is in `doc/images/iocu_final.png`, the
global-route congestion of r06 to r11 in `doc/images/congestion_r06.png` to
`congestion_r11.png`, and the IR drop maps of r12 in `doc/images/ir_func.png`
and `doc/images/ir_shift.png` (r14's maps are built into `build/handoff` by
`make handoff`).

## Targets and results

Timing and power figures rest on the SRAMs' typical-only timing view (with a
10% derate) and on their assigned power, so they are estimates. Every figure
is from r14 (commit 866901b, checks of 72afcd3) unless the table names another
run.

| target | required | measured | run |
|---|---|---|---|
| clock, both modes | 1.176 ns and 10 ns at SS, TT, FF, 5% OCV, 35/8 ps uncertainty | setup +133.4 ps (func, SS), hold +12.5 ps (FF, both modes), 42 of 42 slack items passed | r14 |
| placed timing bar before the tree | WNS no worse than -59 ps | CI's clean build of 72afcd3 passed it | r14 |
| throughput, workload run | at most 4.0 cycles per line | 3.064 | r14 |
| throughput at the longest allowed round trip | at most 4.0 cycles per line | 4.000 (seed 1; at depth 24 seeds 2 and 4 also 4.000, seeds 3 and 5 4.005) | r14 |
| arbitration bound and reuse of freed IDs | the interface's grant bound; a freed ID reused while an access waits | checked at the pins in every bench run; `fairness` and `id_reuse` (depth 24 and 32) pass | r14 |
| static IR drop, functional peak | 2.4% of each rail | VDD 1.265%, VSS 1.165% | r14 |
| static IR drop, shift peak | 2.4% of each rail | passed (power 28.53 mW) | r14 |
| power, functional and shift peak | | 46.36 mW and 28.53 mW (SRAMs 20.83 mW in the functional peak) | r14 |
| placed cells | about 48,000 (limit 96,000); corrected plan in the specification, section Cells by unit | 93,248 after the tree and repair, taps and fill aside | r14 |
| tracker depth | 24 to 32 | 24 | RTL freeze |
| utilization | 56% | 56.7% before detailed routing, 57.0% at the end | r14 |
| outline | width 1.5 x height, from 56% at RTL freeze; die 29,100 to 29,400 um2 | 209.79 x 139.86 um (29,341 um2), core 205.47 x 135.54 um | RTL freeze of 5867e6b |
| SLVT share | at most 35% of cells | 1.7% | r14 |
| scan | 24 chains in 4 groups of 6, a quarter of the flops per group | 24 chains of 810 or 811, groups of 4,865 / 4,864 / 4,864 / 4,864 | r14 |
| stagger between adjacent groups | at least 300 ps at SS and FF | 358 ps at FF, 698 ps at SS (smallest gaps, extracted) | r14 |
| shift simulation through every chain | pass | pass on the final netlist | r14 |
| no unknown control output after reset | pass | pass on the final netlist, and on the RTL and synthesized netlist in CI | r14 |
| equivalence with the RTL | proved | proved on the final and synthesized netlists (r14) and the placed netlist (CI) | r14 |
| clock skew, tree and port registers | port registers within 5% of the period of the mean | `clocks` passed 19 of 19; clock skew 27.9 ps, port skew 18.3 ps, clock slew 33.2 ps; own clock report: worst port register 17.7 ps at SS, TT slew 34.2 ps | r14 |
| routing | no overflow, no DRC marker | 10 edges one track over before detailed routing (open), 0 router violations, DRC passed | r14 |
| bench, mutants, coverage | pass; 85% of 30, 70% of 20; 90% | 16 of 16 bench items, `mutants` and `coverage` passed | r14 |
| crossings, structure, equiv, LVS, `rtl`, `clocks`, `sdc`, `constrained`, `exceptions` | `signoff` | passed | r14 |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, chains, IR maps | built; LEF, model and hand-off SDC checks passed, and each failed on its bad input | r14 |
| CI | well inside 180 minutes (aim 20) | 3,155 s on a clean clone of 72afcd3 with an empty HOME (r14); 6,024 s on a clean clone of 82a99f3 on a 2.0 GHz Xeon host | r14, CI of 82a99f3 |

## RTL freeze

The RTL was frozen at commit 5867e6b for the three-table architecture
(74,630 cells, 19,231 flops, 10,995 um2 of standard cells; the eight SRAMs
take 1,796 um2 at their LEF outlines), and the outline follows that freeze at
56% utilization (specification, section Area and outline). Since then, with
a failing test as the reason for each: the write slots' line addresses are
numbered from 0 (no change of function); the arbiter keeps the turn of a
winner that lacks snoop slots, so that the interface's grant bound holds; and
the write command queue has a place for every tracker entry, so that a freed
ID is reused while writes wait. Synthesis now gives 75,593 cells.

## Closed and open

Closed: the interface specification and the specification with its derived
sizes, the design review, the protocol models, the reference model and
self-checking testbench with the grant bound and ID reuse checked at the
pins, the RTL at depth 24, both throughput runs at or under four cycles a
line, constraints for both modes, the flow from synthesis to GDS (hold repair
on the kit's hold buffers, a scripted reroute of any net that the router
leaves with a violation), scan groups, chains and four group trees, hold on
the extracted layout, the stagger, the whole sign-off run with SIGNOFF PASS
(r14), the own clock report with its bad inputs, the hand-off views and their
checks, the integration notes, and CI.

Open, each with its figure in `signoff/pending` where it is a row there:

- global route: 10 edges stay one track over before detailed routing (66
  after the first pass, all with free tracks on their layers): three over
  the eastern write-data SRAM, one in the middle of the die, six in the north
  band, where the cores' data converge on the 8:1 mux. Detailed routing ends
  with no violation;
- `signoff run --release` was not run on r14's build;
- the at-limit throughput has no margin: 4.000 is the exact optimum at a
  round trip of 4 x depth - 1, and seeds 3 and 5 at depth 24 give 4.005. In
  seed 3 no freed ID went unused while an access waited (759 of 768 reused in
  the next cycle); the lost line has another cause, not yet traced;
- with reads alone at the longest round trip the return rows bind from depth
  30 on (4.094 at 30 to 4.339 at 32 cycles a line), and at depth 32 also in
  mixes where reads are most of the lines (about 84% reads at the reset
  weights gives 4.026; specification, section Throughput and entry life);
- the cell count after the tree and repair (93,248) is about twice the
  requirement's 48,000 and 752 under the 96,000 limit; the count by unit in
  the specification is of a trial layout of e0afae8, not of r14;
- CI takes 53 to 100 minutes, by host, against the 20-minute aim;
- the layout pictures and congestion maps are r12's.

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
with their bad inputs. On a clean clone of commit 72afcd3 with an empty HOME
it passed in 53 minutes (3,155 s, run r14), most of them in the `shift`
audit of `signoff --early`; on a clean clone of 82a99f3 on a 2.0 GHz Xeon
host it passed in 100 minutes (6,024 s), again most of them in that audit.
`make model` runs the protocol models (outside CI; it needs Debian's `rumur`).

`make signoff` rebuilds the design from a clean `build/` to GDS and runs the
whole sign-off and the shift-peak power and IR run, and beside them the
project's own checks on the final layout (floorplan, scan, shift and reset
simulations, stagger and its bad inputs, clock report, equivalence of the
final and of the synthesized netlist) and the hand-off views with their
checks and bad inputs (`make handoff-views`, `check-views` and
`check-views-fails`); the IR maps of the hand-off come last (`make handoff`),
from the two sign-off runs. The whole sign-off run takes about two hours, most of it in its
constraint audit (run r14); `signoff/iocu_func.toml`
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
