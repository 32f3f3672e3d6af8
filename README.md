# Painswick-IOCU

Painswick-IOCU is the I/O coherency unit and shared-bus arbiter of an
eight-core communications processor. It arbitrates the coherent bus among the
eight cores and six AXI4 DMA ports, snoops every granted request, combines the
eight snoop responses by the MESI rules, and moves each line between memory,
the cores and the DMA ports. It caches nothing. The block is one flat level,
`iocu`, in SystemVerilog, taken to layout in ASAP7 at 850 MHz with
staggered-shift scan and eight SRAM macros.

This is release 1.0 of the block, and it is **not signed off**. Its figures
come from run r10: `make signoff` on a clean checkout of commit d9f3e81
(`build/` empty), which rebuilt the RTL frozen at commit 5867e6b from
synthesis to GDS, ran the whole sign-off, the shift-peak run, the project's
own checks and the hand-off views in 105 minutes. Since d9f3e81 only
documents, run records, pictures and the text of one of our own rows in
`signoff/pending` have changed, none of which changes a build step or a
verdict. The whole sign-off run ends SIGNOFF OPEN: 22 checks passed,
and the five that did not are faults of the sign-off command listed in
`signoff/pending` (`rtl`, whose register pairing fails on one array of the
DMA ports while our own equivalence run proves the final netlist equal to the
RTL, and the four checks of the constraint audit, which takes over 14 hours
in `shift`). Two targets of our own stay open as well: global routing ends
10 edges over before detailed routing, and utilization at placement is 58.4%
against 56%. Under the release bars (`signoff run signoff/iocu.toml
--release`) on the same build, the five checks of the command's faults fail,
since a pending row does not count there, and the other 24 pass (SIGNOFF
FAIL). The runs are in
`runs/`.

![placed design](doc/images/iocu_placed.png)

Placed design (run r10): intervention SRAMs 40 rows below the north edge,
byte-mask SRAMs in the middle with the tracker, read-return SRAMs east,
write-data SRAMs 40 rows above the south edge between the pins of DMA ports 2
and 3. The M6 and M7 wiring of the routed design is in
`doc/images/iocu_final.png`, the global-route congestion of r06, r09 and r10
in `doc/images/congestion_r06.png`, `congestion_r09.png` and
`congestion_r10.png`, and the IR drop maps in `doc/images/ir_func.png` and
`doc/images/ir_shift.png`.

## Targets and results

Timing and power figures rest on the SRAMs' typical-only timing view (with a
10% derate) and on their assigned power, so they are estimates. Every figure
is from r10 (commit d9f3e81) unless the table names another run.

| target | required | measured | run |
|---|---|---|---|
| clock, both modes | 1.176 ns and 10 ns at SS, TT, FF, 5% OCV, 35/8 ps uncertainty | setup +50.4 ps (func, SS), hold +11.9 ps (FF, both modes), 42 of 42 slack items passed | r10 |
| placed timing bar before the tree | WNS no worse than -59 ps | +90.1 ps (CI's clean build of d9f3e81) | r10 |
| throughput, workload run | at most 4.0 cycles per line | 3.128 | r10 |
| throughput at the longest allowed round trip | at most 4.0 cycles per line | 4.000 (seed 1; seeds 2, 3 and 5 also 4.000, seed 4 4.005) | r10, r09 |
| static IR drop, functional peak | 2.4% of each rail | VDD 1.273%, VSS 1.097% | r10 |
| static IR drop, shift peak | 2.4% of each rail | VDD 1.177%, VSS 1.016% | r10 |
| power, functional and shift peak | | 45.66 mW and 28.30 mW (SRAMs 20.69 mW and 20.0 mW) | r10 |
| placed cells | about 48,000 (limit 96,000) | 95,440 after the tree and repair, taps and fill aside | r10 |
| tracker depth | 24 to 32 | 24 | RTL freeze |
| utilization | 56% | 58.4% at placement in the frozen outline (open) | r10 |
| outline | width 1.5 x height, frozen at RTL freeze | 201.69 x 134.46 um, core 197.37 x 130.14 um | first RTL freeze |
| SLVT share | at most 35% of cells | 1.3% | r10 |
| scan | 24 chains in 4 groups of 6, a quarter of the flops per group | 24 chains of 801 or 802, groups of 4,808 / 4,807 / 4,807 / 4,807 | r10 |
| stagger between adjacent groups | at least 300 ps at SS and FF | 368 ps at FF, 714 ps at SS (smallest gaps, extracted) | r10 |
| shift simulation through every chain | pass | pass on the final netlist | r10 |
| no unknown control output after reset | pass | pass on the RTL, the synthesized and the final netlist | r10 |
| equivalence with the RTL | proved | proved on the placed and the final netlist | r10 |
| clock skew, whole domain | | 33.9 ps at SS, 21.4 ps at FF | r10 |
| routing | no overflow, no DRC marker | 10 edges one track over before detailed routing (open), 0 router violations, DRC passed | r10 |
| bench, mutants, coverage | pass; 85% of 30, 70% of 20; 90% | 12 runs and 64 cases pass; 30 of 30 and 20 of 20; 99.87% of lines, 99.84% of branches | r10 |
| crossings, structure, equiv, LVS | `signoff` | passed | r10 |
| `rtl` | `signoff` | 1,008 registers reported as different in the DMA ports (open, tool) | r10 |
| `clocks`, `sdc`, `constrained`, `exceptions` on the routed layout | `signoff` | not finished in `shift` (open, tool: over 14 hours, r07); in `func` alone every item passed on r06's layout in 3.4 hours; `signoff --early` passes `sdc`, `constrained` and `exceptions` on the placed layout in CI | r07, r10 |
| hand-off views | LEF, Liberty, netlist, SPEF, SDC, chains, IR maps | built from a clean checkout; the LEF matches the final DEF, the SS and FF models are within 20 ps of the flat block on 31 ports (largest difference 12.9 ps), and each check fails on its bad input | r10 |

## RTL freeze

The RTL is frozen at commit 5867e6b. Synthesis gives 74,630 cells (19,231
flops) and 10,995 um2 of standard cells, and the eight SRAMs take 1,796 um2 at
their LEF outlines. The outline stays the one fixed at the first freeze
(commit 15578bf) from 56% utilization with that RTL: die 201.69 x 134.46 um,
core 197.37 x 130.14 um. With the new RTL, placement reaches 58.4%, which
stands in `signoff/pending`. A later RTL change needs a reason from a report,
a review or a failing test.

## Closed and open

Closed: the interface specification and the specification with its derived
sizes, the design review (including the review of the three-table
architecture, R3-1 to R3-8), the two protocol models, the reference model and
self-checking testbench, the RTL at depth 24 and its freeze, both throughput
runs at or under four cycles a line, constraints for both modes, the flow from
synthesis to GDS with a floorplan that places the SRAMs, pins and clock root,
scan groups, chains and four group trees, hold repaired on the extracted
layout, the stagger measured on the extracted layout, the hand-off views and
their checks, the integration notes, and CI.

Open, each with its figure in `signoff/pending`:

- `clocks`, `sdc`, `constrained` and `exceptions` on the routed layout (tool):
  the audit behind them searches one port at a time, about 1.5 s an input in
  `func` and 8.5 to 9.6 s in `shift` on the routed layout (run r07), so its
  `shift` pass takes over 14 hours; the whole run of r10 stopped it once every
  other check had been judged. The `func` audit alone
  (`signoff/iocu_func.toml`) finished on r06's layout in 3.4 hours with every
  `func` item passed. `signoff --early` passes `sdc`, `constrained` and
  `exceptions` on the placed layout in CI, and the stagger check and clock
  report stand in for `clocks`;
- `rtl` (tool): the command numbers the bits of `slot_line` (`logic [39:6]`
  in an unpacked array) from 0 on the RTL side, so 1,008 registers are paired
  with the wrong partners. `make equivalence-final` proves the final netlist
  equal to the RTL, and `equiv` and `gatesim` pass;
- global route: 10 edges stay one track over before detailed routing (56
  after the first route), six over the write-data SRAMs, where their address
  and half of their data cross the macros on M6, and four in the north band,
  where the cores' data converge on the 8:1 mux. Sixteen floorplan trials in
  r10 (r09: 35 edges) did not reach zero; the best left 7, within the spread
  that small changes give, and was not adopted. Detailed routing ends with
  no violation;
- utilization: 58.4% at placement against 56%, because the three tables added
  9% of standard-cell area after the outline was fixed;
- the at-limit throughput has no margin: 4.000 is the exact optimum at a
  round trip of 4 x depth - 1, and one of five seeds gives 4.005;
- the cell count after the tree and repair (95,440) is twice the plan's
  48,000 and 560 under the 96,000 limit, mostly the registered DMA ports and
  the three tables;
- setup at SS is +50.4 ps, on a 22-level path in the memory port whose launch
  and capture flops lie in different clock groups (r09: +84.0 ps on an input
  path);
- CI takes about 78 minutes against the 20-minute aim, set by the `shift`
  audit of `signoff --early`.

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
with their bad inputs. On a clean clone of commit d9f3e81 with an empty HOME
it took 78 minutes (4,651 s) on a machine that ran the release build beside
it, most of them in the `shift` audit of `signoff --early` (about 66 minutes;
r07 explains why the audit takes that long).
`make model` runs the protocol models (outside CI; it needs Debian's `rumur`).

`make signoff` rebuilds the design from a clean `build/` to GDS and runs the
whole sign-off, the shift-peak power and IR run, the project's own checks on
the final layout (floorplan, scan, shift and reset simulations, stagger and
its bad inputs, clock report, equivalence of the final netlist), `make
handoff` and `make check-views`. Note that the whole sign-off run does not
finish within a working day while the constraint audit in `shift` takes over
14 hours (run r07); `signoff/iocu_func.toml` runs the audit of `func` alone.
In the release build (r10) the audit's processes were stopped once every
other check had been judged, which ends those four checks in an error and the
run OPEN, and `make signoff` went on from there. `make grt` runs the flow to
global routing, where a floorplan is judged.
`make handoff` writes the GDS, abstract LEF, Liberty models for SS, TT and FF,
netlist, SPEF, constraints for both modes, chain and group order and IR maps
to `build/handoff`, and `make check-views` compares the LEF with the final
DEF and the models with the flat block's port timing. Of these views the IR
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
