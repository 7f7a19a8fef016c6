# Banderole-SVW

Banderole-SVW is the sparse-volume brick residency walker of a volumetric-rendering GPU. Each cycle it takes up to
K lane steps from the ray-march sequencer, resolves each against a three-level occupancy hierarchy (root masks in
flops, a resident level-1 table in four SRAM banks, a direct-mapped leaf cache in four SRAM banks filled from the
fabric) and returns, a fixed 12 cycles later, whether the brick under the sample is resident, the highest empty level,
a retry flag, the brick address and the distance to skip. One touched bit per leaf node, in four two-port banks, is
drained north on request. It is one flat ASAP7 block at 1.125 GHz with twelve SRAM macros, delivered in a base outline
(`svw`, 205.20 x 194.40 um) and a strip revision (`svw_strip`, 205.20 x 173.34 um) that cedes a full-width strip of
the north edge.

![Routed base outline](runs/svw_final.png)

The picture is the routed base outline of the first full run (runs/first_full_run.rst): the macro row along the north
edge (level-1 group, two leaf pairs, touch group) under the M9 straps, the lane datapath below it, query pins on the
west edge and result pins on the east edge. The strip revision is in runs/svw_strip_final.png.

## Targets and results

The RTL is frozen at commit 574d60f. The design is **not signed off**: no level has a recorded sign-off run of its
handed-over (ECO) database yet, and the misses are listed in signoff/pending.

The svw column comes from `signoff run` on the base outline's routed database of the second full run (flow of commit
2563d42, before the ECO stage; runs/second_run_signoff.rst, run 12 of runs/index.rst). That run was made with the
configuration's database paths pointed at the flow's routed database, so it is a measurement and not a recorded
sign-off. The svw_strip column is still the first full run's sign-off (runs/first_full_run.rst, run 8, flow of commit
09473cf), since the strip revision of the second run has not been routed.

| Target | Specification | svw, second full run, routed base | svw_strip, first full run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps | +12.1 ps | +6.7 ps |
| Hold at FF, 8 ps uncertainty | met | +0.4 ps | -3.0 ps (2 endpoints) |
| Scan shift clock | 10 ns | setup +5.0 ns, hold +0.4 ps | setup met, hold -3.0 ps |
| Throughput, conflict-free beats | K lane steps a cycle; locked goal 4.0 | 4.000 at K = 4 | same netlist |
| Latency | at most 14, identical for every beat | 12 on every result beat | same netlist |
| Cells | about 50,000 | 73,003 mapped, 81,064 placed with taps, tree and repair | 84,634 placed |
| Utilization | 49% and 55% after global placement | 49.3% after global placement, 51.8% routed | 55.5% (57.5% routed) |
| Signal and supply layers | M1 to M7, supply M8 and M9 | held | held |
| Static IR drop | 3% per rail | 2.18% (15.3 mV) | 1.79% (12.5 mV) |
| Power, workload at TT | estimate | 112.6 mW (72.5 mW macros) | 112.3 mW |
| Clock-pin slew at TT | 60 ps | 49.6 ps | 76.4 ps (65 flops over) |
| Port-register skew | 44.4 ps | **82.2 ps at SS, 33 of 1,907 over** | met |
| Pin slew at SS | 200 ps | **24 pins over on five nets, worst 210.6 ps** | 17 pins over, worst 209.4 ps |
| Port buffers | every port buffered | **8 scan_out ports meet logic unbuffered** | met |
| DRC | no error beyond a stock block's | 0 | 18 (M6.W.2) |
| Routing (router's checker, opens, shorts) | no marker | pass | pass, run alone |
| LVS | clean | pass | pass |
| Register correspondence with the RTL | every register | pass | 1,962 of 12,166 unmatched |
| Equivalence, frozen netlist | strip equal to base scan netlist | | equiv and frozen pass |
| Pins of the two revisions | west, east, south equal; north order and x | pass on the first run's databases | |
| Scan | full scan, eight chains | 8 chains of 1,553 or 1,554 | same chains |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | |
| Coverage | 90% of lines and branches | 100% and 100% | |

## What is closed and what is open

Closed: the interface specification, implementation plan and review table (doc/); the Murphi models of the fill
protocol and the lookup pipeline; the Python reference model; the RTL at K = 4, frozen; the self-checking testbench
of eleven runs, with coverage in CI; the locked throughput goal of 4.0 lane steps a cycle (4.000 measured) and the
cell ceiling; both levels synthesised, scan-stitched, placed, clock-tree built, routed to zero router violations and
written to GDS by `make` (first full run); the pin comparison of the two routed revisions (first full run); the
project's own scan shift simulation, target checks and four-state reset simulation, each with a broken input that must
fail.

Closed at their cause by the second full run, on the base outline (sign-off before the ECO, section 2 of its record):
DRC (M6.W.2 over the macros, 27 markers before, now none), register correspondence with the RTL, setup and hold in both
modes, the scan-enable fanout and the clock-pin slew (80.0 ps before, 49.6 ps now).

Open:

- svw: pin slew at SS on five nets and the eight unbuffered `scan_out` ports. The ECO stage now sizes the drivers up
  and buffers the ports (it mends every slew miss in its own view), but its detailed route has not converged: 260
  spacing markers on M1 and about 460 on M2 stay after the router's first passes, in every form tried. The router's
  report shows them on the gated clocks' upper nets, which carry the tree builder's double-spacing rule, against the
  rails; the ECO stage now takes that rule off before its route. In that form the route reached 0 violations in four
  passes and 37 minutes, but left the port buffers' new nets open, since they had no guides; the next form routes
  them: its route reached 0 violations and the stage wrote its database, which has not been through sign-off yet
  (runs/second_run_signoff.rst, section 3). Their fix at the cause, for the next full run, is
  a slew margin of 10% in the flow's repair and a buffer that the stitcher puts between each chain's last flop and its
  `scan_out` port; both are written on the branch `next-run` and have not been run yet.
- svw: port-register skew, 33 of 1,907 registers up to 82 ps late at SS, on split and restrung leaves below the age-0
  gates. A pass of the tree step that moves such a leaf's buffer up its own branch was tried at the tree stage (branch
  `next-run`): it found 1,867 port registers and moved 6 leaf buffers, but 273 port registers were still more than
  25 ps from their mean afterwards (worst 55.1 ps in the flow's estimate; the count before the pass was not printed),
  so the pass is not in the flow and the miss has no fix yet.
- svw_strip: the second full run stopped after global route; its detailed route (about 4 h, 35 GB) was not run, so the
  strip revision still stands at the first run's figures.
- Each pass of the detailed router took 43 to 48 minutes on this block, three times the first run's. The tree
  builder's double-spacing rule on 237 clock nets (116 rules) is the likely cause: without it the ECO's first pass took
  18 minutes. The flow still builds the tree with the rule. A full `make signoff` of both levels from a clean checkout therefore takes longer than a working session,
  which the release run of 1.0 needs.
- The flow counts the 400 ps input budget and the reference register's clock arrival into the one-period bound of
  `rst_n`, which leaves it 7 to 8 ps short at global route; sign-off times that bound alone and passes it.
- A change to flow/common.mk does not by itself restart the flow, because the stages list only the level's
  configuration file as their prerequisite; after such a change the stage that reads the variable is made again by hand.
- Hold cells: 4,356 and 4,415 by global route in the second run, against the plan's 2,000.
- The macros are clocked 10 to 90 ps (base) and 24 to 61 ps (strip) ahead of the flops' mean, against the plan's 40.
- `q_ready` can be high for about one cycle after `rst_n` falls while the internal reset is already asserted (found by
  reading the RTL against the interface specification). The specification makes such a transfer void, but a strict
  reading of the requirements wants no transfer accepted while the logic behind the port is in reset. The RTL is frozen,
  so this stays listed.
- One mutant survives sign-off's mutant check (the reset value of `recent_valid` in the leaf unit). `make formal-mutant`
  proves by k-induction that the block with that change gives the same leaf outputs from any state, with reset free;
  `make formal-mutant-bad` fails on a change that is seen. The proof treats the SRAM read data as free and equal in both
  copies, and sign-off still counts the mutant as a survivor.
- The two leaf scans of flow/lib/cts_post.tcl repeat their net loop, which the duplicate report lists.
- Release 1.0 and its hand-off views wait for a signed-off run.

## Building and checking

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs `rumur` (Debian
package). Detailed routing of one level takes about 30 GB of memory, so the two levels route one after the other.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, scan, and global placement of svw in build/svw |
| `make svw`, `make svw_strip` | one level to GDS, then the ECO stage (handed-over results in build/LEVEL/results/asap7/svw/eco) |
| `make eco` | the ECO stage of one level on its routed database |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the own scripts, with a summary |
| `make handoff-all` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels; `make compare-pins-lef` compares the two LEFs and each LEF with its database |
| `make ci` | what CI runs: sign-off of lock, design, bench, coverage and mutants, placement with its checks, early sign-off of both levels, the four-state run and the broken cases |
| `make scan-shift`, `make check-targets`, `make compare-pins` | the project's own checks of a level's routed database, each with a `-bad` twin that must fail |
| `make bench` | the testbench in Verilator, every run |
| `make model`, `make model-check` | the Murphi models (outside CI) and the reference model's property checks |
| `make four-state` | four-state Icarus simulation of the reset |
| `make formal-mutant`, `make formal-mutant-bad` | SymbiYosys proof that the surviving mutant is equivalent, and its broken twin |

CI calls `.ci/run`, which runs `make ci`. Sign-off of one check group while working:
`signoff run signoff/svw.toml --only bench --out build/signoff/work`.

## Documents

- doc/interface.rst: Banderole-SVW interface specification (ports, encodings, ordering, reset).
- doc/plan.rst: Banderole-SVW implementation plan (units, pipeline, floorplan, clocking, budgets, RTL freeze).
- doc/design_review.rst: review findings and the tests that cover them.
- doc/models.rst: the protocol models.
- doc/integration.rst: integration notes for the chip team (outline, pins, port timing, clock, scan, reset, power,
  hand-off files), with figures of the first full run.
- runs/: the table of runs and a record of each run that decided something.
