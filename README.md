# Banderole-SVW

Banderole-SVW is the sparse-volume brick residency walker of a volumetric-rendering GPU. Each cycle it takes up to
K lane steps from the ray-march sequencer, resolves each against a three-level occupancy hierarchy (root masks in
flops, a resident level-1 table in four SRAM banks, a direct-mapped leaf cache in four SRAM banks filled from the
fabric) and returns, a fixed 12 cycles later, whether the brick under the sample is resident, the highest empty level,
a retry flag, the brick address and the distance to skip. One touched bit per leaf node, in four two-port banks, is
drained north on request. It is one flat ASAP7 block at 1.125 GHz with twelve SRAM macros, delivered in a base outline
(`svw`) and a strip revision (`svw_strip`) that cedes a full-width strip of the north edge.

![Global placement of svw, base outline](runs/svw_place_gp.png)

The picture is the global placement of run 4 in the table of runs (commit 384c965): the macro row along the north
edge (level-1 group, two leaf pairs, touch group), the lane datapath below it, query pins on the west edge and result
pins on the east edge.

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit 384c965. The design is **not signed off**:
no clock tree, routing or sign-off run has been made yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps, WNS >= 0 | WNS -35.8 ps, TNS -1.8 ns (global placement, ideal clocks) | runs, no. 4 |
| Hold at FF | met after the tree | -24.3 ps before any hold repair | runs, no. 4 |
| Throughput, conflict-free beats | K lane steps a cycle; locked goal 6.0 | 4.000 at K = 4 (open, see below) | bench run workload |
| Latency | at most 14, identical for every beat | 12 on every result beat | bench, every run |
| Cells | about 50,000 | 72,529 after scan swap and placement (59.0k mapped at K = 4) | trial synthesis, runs no. 4 |
| Utilization, base | 49% | 49.0% | runs, no. 4 |
| Utilization, strip | 55% | not run | |
| SLVT share | at most 28% of cells | 6.3% at global placement | runs, no. 3 |
| Signal and supply layers | M1 to M7, supply M8 and M9 | held by the floorplan check | `make check-floorplan` |
| Static IR drop | 3% per rail | not run | |
| Scan | full scan, eight chains | 8 chains of 1,541 or 1,542 flops | runs, no. 4 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% of 858 lines and 155 branches | `signoff run --only coverage` |
| Control outputs after reset | none unknown | none unknown in 300 cycles | `make four-state` |

## What is closed and what is open

Closed: the interface specification, implementation plan and review table (doc/); the Murphi models of the fill
protocol and the lookup pipeline, which passed after six rules were added to the specification; the Python reference
model and its property checks; the full-size RTL at K = 4; the self-checking testbench of eleven runs, which passes in
the sign-off bench; mutants; the flow through global placement, whose setup slack at SS is within 5% of the period.

Open:

- Routing, GDS, hand-off views and the full sign-off run of both levels. Both outlines have reached global route with
  no overflow (svw -50.1 ps, svw_strip -24.2 ps at SS, runs no. 5 and 6), but about 12,400 hold buffers were needed
  against the plan's 2,000, and the clock-gate enable paths miss. No routed database or GDS exists yet, and RTL freeze
  is not declared.
- The locked throughput goal of 6.0 lane steps a cycle. Trial synthesis set K = 4 by the specification's sizing rule
  (59.0k cells at K = 4, 76.8k at K = 6), so the block sustains 4.0. The goal is listed in signoff/pending.
- The locked `cells = 100000` is twice the specification's planned 50,000 cells (listed in signoff/pending).
- Gate-level simulation, the scan shift simulation through every chain and the project's own scripts for the
  targets that the sign-off command doesn't measure are not run yet. The four-state Icarus run passes.
- Two mutants survive (the reset of a write-history flag and one bank compare in the leaf unit's fresh-clear path);
  the bench's outputs were identical with and without them on every run, so they are listed as weak spots.
- IR drop is estimated on paper only, and the power grid of the flow (M9 straps at 4.8 um, M8 over the macros) differs
  from the strap plan in the implementation plan.

## Building and checking

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, KLayout and Python 3. `make model` also needs `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, scan, and global placement of svw in build/svw |
| `make ci` | what CI runs: sign-off of lock, design, bench, coverage and mutants, placement with its checks, early sign-off of both levels, and the floorplan check on a broken case |
| `make bench` | the testbench in Verilator, every run |
| `make model` | the two Murphi models (outside CI) |
| `make model-check` | the reference model's property checks |
| `make four-state` | four-state Icarus simulation of the reset |
| `make place-report` | timing of the placed design |

CI calls `.ci/run`, which runs `make ci`. Sign-off of one check group while working:
`signoff run signoff/svw.toml --only bench --out build/signoff/work`.

## Documents

- doc/interface.rst: Banderole-SVW interface specification (ports, encodings, ordering, reset).
- doc/plan.rst: Banderole-SVW implementation plan (units, pipeline, floorplan, clocking, budgets).
- doc/design_review.rst: review findings and the tests that cover them.
- doc/models.rst: the protocol models.
- runs/: the table of runs and a record of each run that decided something.
