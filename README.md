# Painswick-IOCU

Painswick-IOCU is the I/O coherency unit and shared-bus arbiter of an
eight-core communications processor. It arbitrates the coherent bus among the
eight cores and six AXI4 DMA ports, snoops every granted request, combines the
eight snoop responses by the MESI rules, and moves each line between memory,
the cores and the DMA ports. It caches nothing. The block is one flat level,
`iocu`, in SystemVerilog, taken to layout in ASAP7 at 850 MHz with
staggered-shift scan and eight SRAM macros.

The design is **not signed off**. The RTL is frozen, and its routed GDS
passes every sign-off check that could run on it but `rtl`, whose register
pairing fails on one array of the DMA ports while our own equivalence run
proves the final netlist equal to the RTL. The four checks that share the
constraint audit of the routed layout (`clocks`, `sdc`, `constrained`,
`exceptions`) could not finish: the audit would take over 18 hours on the
4,484 ports. Both are listed as faults of the sign-off command in
`signoff/pending`, with the checks that stand in for them. Each figure below
names the run that made it (runs are in `runs/`). The figures of the frozen
design come from commit 15578bf (run r06).

![placed design](doc/images/iocu_placed.png)

Placed design (run r06): intervention SRAMs under the north edge, byte-mask
SRAMs in the middle with the tracker, read-return SRAMs east, write-data SRAMs
south. The M6 and M7 wiring of the routed design is in
`doc/images/iocu_final.png`, the IR drop maps in `doc/images/ir_func.png` and
`doc/images/ir_shift.png`.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, both modes | 1.176 ns and 10 ns at SS, TT, FF, 5% OCV, 35/8 ps uncertainty | setup +84 ps, hold +1.5 ps (FF), slack 42 of 42 passed | r06 |
| placed timing bar before the tree | WNS no worse than -59 ps | +88 ps | r06 |
| throughput, workload run | at most 4.0 cycles per line | 3.947 | r06 |
| throughput at the longest allowed round trip | at most 4.0 cycles per line | 4.878 (open) | r06 |
| static IR drop, functional peak | 2.4% of each rail | VDD 1.257%, VSS 1.112% | r06 |
| static IR drop, shift peak | 2.4% of each rail | VDD 1.154%, VSS 1.036% | r06 |
| power, functional and shift peak | | 44.49 mW and 27.64 mW, SRAMs 20.61 and 20.0 mW | r06 |
| placed cells | about 48,000 (limit 96,000) | 87,284 after the tree and repair, fill aside | r06 |
| tracker depth | 24 to 32 | 26 | r01 |
| utilization | 56% | 54.2% after placement, core sized for 56% | r06 |
| outline | width 1.5 x height, frozen at RTL freeze | 201.69 x 134.46 um, core 197.37 x 130.14 um | RTL freeze |
| SLVT share | at most 35% of cells | 0.7% | r06 |
| scan | 24 chains in 4 groups of 6, a quarter of the flops per group | 24 chains of 732 or 733, groups of 4,398 / 4,398 / 4,397 / 4,397 | r06 |
| stagger between adjacent groups | at least 300 ps at SS and FF | 307 ps at FF, 636 ps at SS (smallest gaps) | r06 |
| shift simulation through every chain | pass | pass on the final netlist | r06 |
| no unknown control output after reset | pass | pass on the RTL, the synthesized and the final netlist | r06 |
| equivalence with the RTL | proved | proved on the placed and the final netlist | r06 |
| clock skew, whole domain | | 27.2 ps at SS, 19.8 ps at FF | r06 |
| routing | no overflow, no DRC marker | 25 tracks over on 25 edges (none short), 0 violations, DRC passed | r06 |
| bench, design, lock, gate-level simulation | pass | pass | r06 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | r06 |
| coverage | 90% of lines and branches | 99.8% of lines, 99.4% of branches | r06 |
| crossings, structure, equiv, LVS, electrical | `signoff` | passed | r06 |
| `rtl` | `signoff` | 1,008 registers reported as different in the DMA ports (open, tool) | r05, r06 |
| `clocks`, `sdc`, `constrained`, `exceptions` on the routed layout | `signoff` | not finished (open, tool); `signoff --early` passes `sdc`, `constrained` and `exceptions` on the placed layout in CI | r05 |

## RTL freeze

The RTL is frozen. At freeze, synthesis gives 68,856 cells (17,592 flops) and
10,054 um2 of standard cells, and the eight SRAMs take 1,796 um2 at their LEF
outlines (1,724 um2 in Liberty). With the allowances for scan and repair, 56%
utilization and width 1.5 times height give a die of 201.69 x 134.46 um and a
core of 197.37 x 130.14 um (25,686 um2). The floorplan keeps this outline for
every later netlist, and coverage runs in CI. A later RTL change needs a
reason from a report, a review or a failing test.

## Closed and open

Closed: the interface specification and the specification with its derived
sizes, the review table, the two protocol models, the reference model and
self-checking testbench (twelve runs), the whole RTL at depth 26 and its
freeze, constraints for both modes, the flow from synthesis to GDS on a
designed floorplan with scan groups, chains and four group trees, the hand-off
views, the CI checks below, and the first whole sign-off run (r05, which wrote
`runs/signoff.csv`).

Open, each with its figure in `signoff/pending`:

- one line every four cycles at the longest allowed round trip (103 cycles at
  depth 26): 4.878 cycles per line. The architecture spends about 24 cycles of
  each entry's life outside the memory round trip, so the rate holds up to a
  round trip of about 80 cycles. The fix, snoop slots apart from the entries
  that hold memory IDs, changes the architecture and needs its own review;
- `rtl`: the command numbers the bits of `slot_line` (`logic [39:6]` in an
  unpacked array) from 0 on the RTL side, so 1,008 registers are paired with
  the wrong partners. `make equivalence-final` proves the final netlist equal
  to the RTL, and `equiv` and `gatesim` pass;
- `clocks`, `sdc`, `constrained` and `exceptions` on the routed layout: the
  audit ran at about 1.4 s a port in `func` and 15 s a port in `shift`, where
  every data port has a delay on each of the four group clocks, and was stopped
  after 106 minutes. `signoff --early` runs the same audit on the placed
  layout in CI and passes `sdc`, `constrained` and `exceptions`. For `clocks`,
  the clock report puts every register within 15.1 ps of the mean arrival at
  SS in `func`, and the stagger check each group's registers within 397 ps of
  the middle of their spread in `shift` (the bar is 5% of 10 ns);
- hold at FF passes by only 1.5 ps in `func`;
- the cell count is 1.8 times the plan's estimate after the tree and repair,
  mostly the registered DMA ports.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It needs the sign-off command `signoff` (installed on the machine), the
OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, and the team's
synthesis, layout, simulation and equivalence tools, whose names, versions and
commands are in [tools/README.rst](tools/README.rst). `make ci` runs the
testbench, its mutants and coverage through `signoff`, synthesis and the flow through
placement with its checks (constraints, floorplan, scan), the scan shift and
reset simulations, the equivalence of the placed netlist with the RTL, and
`signoff --early` on the placed DEF. On a clean checkout of commit 55104eb it
took 72 minutes, 63 of them in the shift-mode audit of `signoff --early`.
`make model` runs the protocol models
(outside CI; it needs Debian's `rumur`).

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, reference model and SRAM models |
| `model/` | Murphi models of the protocol and the tracker pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the flow settings and hooks |
| `scripts/` | the project's own checks and pictures |
| `tests/` | small benches and bad inputs for the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, review |
| `runs/` | run table and records |
| `tools/` | what names the team's tools |

`build/` is made by the flow and is never committed. The block is one flat
level with no hardened partition, so there is no flat timing across a
hierarchy to check. `make final` takes the design from the netlist to GDS
(about four minutes on eight threads). `make signoff` runs the flow, the whole
sign-off, the shift-peak power and IR run, the project's own checks on the
final layout (floorplan, scan, shift and reset simulations, stagger, clock
report) and `make handoff`, which writes the GDS, LEF, Liberty models for SS,
TT and FF, netlist, SPEF, constraints for both modes, the chain and group
order and the IR maps to `build/handoff`. `make equivalence-final` proves the
final netlist equal to the RTL.
