# Painswick-IOCU

Painswick-IOCU is the I/O coherency unit and shared-bus arbiter of an
eight-core communications processor. It arbitrates the coherent bus among the
eight cores and six AXI4 DMA ports, snoops every granted request, combines the
eight snoop responses by the MESI rules, and moves each line between memory,
the cores and the DMA ports. It caches nothing. The block is one flat level,
`iocu`, in SystemVerilog, taken to layout in ASAP7 at 850 MHz with
staggered-shift scan and eight SRAM macros.

The design is **not signed off**. The RTL, testbench, models, constraints,
the flow to a routed GDS with stitched scan chains, and a first partial
sign-off of that layout (timing, electrical, power and IR in both modes) are
in place; the whole sign-off run and RTL freeze are not done yet. Each figure below names the run or
commit that made it (runs are in `runs/`).

![placed design](doc/images/iocu_placed.png)

Placed design (run r02): intervention SRAMs under the north edge, byte-mask
SRAMs in the middle with the tracker, read-return SRAMs east, write-data SRAMs
south.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, both modes | 1.176 ns and 10 ns at SS, TT, FF, 5% OCV, 35/8 ps uncertainty | setup +132 ps, hold +4.2 ps, all passed (slack 42 of 42) | r04 |
| placed timing bar before the tree | WNS no worse than -59 ps | +129 ps | r02 |
| throughput, workload run | at most 4.0 cycles per line | 3.947 | `+test=workload`, 9206d76 |
| throughput at the longest allowed round trip | at most 4.0 cycles per line | 4.878 (open) | `+test=limit`, 9206d76 |
| static IR drop, functional peak | 2.4% of each rail | VDD 1.259%, VSS 1.113% | r04 |
| static IR drop, shift peak | 2.4% of each rail | VDD 1.154%, VSS 1.036% | r04 |
| power, functional and shift peak | | 44.38 mW and 27.61 mW, SRAMs 20.63 and 20.0 mW | r04 |
| placed cells | about 48,000 (limit 96,000) | 77,271 | r02 |
| tracker depth | 24 to 32 | 26 | r01 |
| utilization | 56% | 54.1% after placement, core sized for 56% | r02 |
| outline | width 1.5 x height, frozen at RTL freeze | 201.69 x 134.46 um, core 197.37 x 130.14 um | RTL freeze |
| SLVT share | at most 35% of cells | 1.3% | r02 |
| scan | 24 chains in 4 groups of 6, a quarter of the flops per group | 24 chains of 732 or 733, groups of 4,398 / 4,398 / 4,397 / 4,397 | r02 |
| no unknown control output after reset | pass | pass on RTL and synthesized netlist | r02 |
| equivalence with the RTL | proved | proved on the placed netlist | r02 |
| bench, design, lock | pass | pass | `signoff --only lock,design,bench`, 9206d76 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | d7ab9bf |
| coverage | 90% of lines and branches | passed | 9206d76 |
| stagger between adjacent groups | at least 300 ps at SS and FF | 326 ps at FF, 674 ps at SS (smallest gaps) | r03 |
| clock skew, whole domain | | 40.8 ps at SS, 29.1 ps at FF | r03 |
| routing | no overflow, no DRC marker | 34 tracks over on 33 edges, 0 violations | r03 |
| shift simulation through every chain | pass | pass on the final netlist | r03 |
| `clocks`, DRC, LVS, gate-level simulation, equivalence of the final netlist | `signoff` | not run | |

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
self-checking testbench (twelve runs), the whole RTL at depth 26, constraints
for both modes, the flow from synthesis through placement on a designed
floorplan, scan groups and chains, the CI checks below, and a first routed
GDS (four group trees, 0 router violations) whose timing passes in both modes
at all three corners.

Open, each with its figure in `signoff/pending` or below:

- one line every four cycles at the longest allowed round trip (103 cycles at
  depth 26): 4.878 cycles per line. The architecture spends about 24 cycles of
  each entry's life outside the memory round trip, so the rate holds up to a
  round trip of about 80 cycles;
- the whole sign-off run (the `clocks` check's port audit alone was projected
  at about 1.5 hours on this layout), and RTL freeze;
- the cell count is 1.6 times the plan's estimate, mostly the registered DMA
  ports.

## Use

The test command, which CI runs from a clean checkout:

    make ci

It needs the sign-off command `signoff` (installed on the machine), the
OpenROAD flow scripts in `$FLOW_HOME`, the ASAP7 kit, and the team's
synthesis, layout, simulation and equivalence tools, whose names, versions and
commands are in [tools/README.rst](tools/README.rst). `make ci` runs the
testbench and its mutants through `signoff`, synthesis and the flow through
placement with its checks (constraints, floorplan, scan), the scan shift and
reset simulations, the equivalence of the placed netlist with the RTL, and
`signoff --early` on the placed DEF. `make model` runs the protocol models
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
(about four minutes on eight threads), and `make clock-report
CLOCK_STAGE=6_final` and `make check-stagger STAGGER_STAGE=6_final` report the
clock tree and the stagger on it. The chain and group order is written by the
flow to `build/flow/results/asap7/iocu/base/scan_chains.txt`.
