# Banderole-SVW

Banderole-SVW is the sparse-volume brick residency walker of a volumetric-rendering GPU. Each cycle it takes up to
K lane steps from the ray-march sequencer, resolves each against a three-level occupancy hierarchy (root masks in
flops, a resident level-1 table in four SRAM banks, a direct-mapped leaf cache in four SRAM banks filled from the
fabric) and returns, a fixed 12 cycles later, whether the brick under the sample is resident, the highest empty level,
a retry flag, the brick address and the distance to skip. One touched bit per leaf node, in four two-port banks, is
drained north on request. It is one flat ASAP7 block at 1.125 GHz with twelve SRAM macros, delivered in a base outline
(`svw`, 205.20 x 194.40 um) and a strip revision (`svw_strip`, 205.20 x 173.34 um) that cedes a full-width strip of
the north edge.

![Routed base outline](runs/svw_third_run.png)

The picture is the handed-over base outline of release 1.0: the macro row along the north edge (level-1 group, two
leaf pairs, touch group) under the M9 straps, the lane datapath below it, query pins on the west edge and result pins
on the east edge. It was drawn from the ECO database of the third full run, which the release run rebuilt bit for bit
(SHA-1 54b538e89252). The strip revision is in runs/svw_strip_third_run.png.

## Targets and results

**Release 1.2 is not signed off.** Both of its levels pass every check of the sign-off command under the release bars,
but the clean `make signoff` that signs a release off has not been made. Release 1.2 is release 1.1 with the
synchroniser hold ECO on both levels, and the first release that sign-off times with `scan_en` and the test-mode
`rst_n` as inputs: the shift mode holds only `test_mode`, so `scan_en` is timed there, setup and hold, from its 4.0 ns
maximum and 0 minimum outside delays, and `rst_n` is timed as a synchronous input, as the interface specification
(sections 3.2 and 10) gives them. Under these constraints the release 1.1 databases missed hold on one path in each
level, from `rst_n` into the first synchroniser stage (-38.8 ps at SS and -29.3 ps at FF in svw, -31.4 and -22.3 ps
in svw_strip). A delay on that path cannot meet it, because the functional one-period bound on the same path leaves
less than the miss at SS, so the ECO (flow/lib/eco_sync.tcl) gives the stage an AO21 that takes `rst_n` directly while
`test_mode` is low and, through an AND2 with `test_mode` and one delay cell, while it is high: three cells in fill
sites, no cell moved, removed or resized, six and nine nets rerouted with the three new ones, the route clean.

Both release 1.2 levels ended SIGNOFF PASS in `make signoff-level` (`signoff run --release`, which compares the figures
with runs/signoff.csv) with the configurations of commit e3b44e0, on the databases that `make` built in one build
folder from the flow and ECO scripts of that commit, and the project's own checks passed on those databases and the
patched copy (Run record: synchroniser hold ECO, sections 5, 6 and 8;
runs 29 to 32 of the runs table). A release run of e3b44e0 was started and stopped after 2 h 44 min: this machine runs
every flow stage at about half the speed of the release 1.0 and 1.1 runs, so one `make signoff` would take about eight
hours, longer than the session (same record, section 7). The stage databases that it had written equal the build's.

The table gives release 1.2's figures, from its sign-off under the release bars (commit e3b44e0). Release 1.1's and
1.0's are in their run records; release 1.2 moves only the test-mode and `rst_n` figures and the counts of the ECO
against 1.1.

| Target | Specification | svw | svw_strip |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | 888.8 ps | +3.9 ps | +0.4 ps |
| Hold at FF, 8 ps uncertainty, every mode | met | +0.2 ps | +2.7 ps |
| Scan shift clock, SS setup and FF hold | 10 ns | `rst_n` to `q_ready` +1.67 ns, `scan_en` +5.31 ns and +94.6 ps, `rst_n` into the synchroniser +30.9 ps, capture hold +0.2 ps | `rst_n` to `q_ready` +1.72 ns, `scan_en` +5.28 ns and +65.4 ps, `rst_n` into the synchroniser +38.1 ps, capture hold +2.7 ps |
| `rst_n`, functional one-period bound at SS | 888.8 ps | +16.0 ps | +7.0 ps |
| `q_ready` in reset | low while the internal reset is asserted | low at every checked edge of reset_ready, both modes | same netlist change |
| Throughput, conflict-free beats | K lane steps a cycle; locked goal 4.0 | 4.000 at K = 4 | same netlist |
| Latency | at most 14, identical for every beat | 12 on every result beat | same netlist |
| Cells | about 50,000 | 73,303 mapped (resynthesis of the patched copy), 81,145 placed with taps, tree, repair and the ECO cells | 81,859 placed |
| Utilization | 49% and 55% after global placement | 49.6% after global placement, 51.9% routed | 55.8% after global placement, 58.4% routed |
| Signal and supply layers | M1 to M7, supply M8 and M9 | held | held |
| Static IR drop | 3% per rail | 2.16% (15.1 mV) | 2.20% (15.4 mV) |
| Power, workload at TT | estimate | 112.9 mW | 112.1 mW |
| Clock-pin slew at TT | 60 ps | 50.1 ps | 45.3 ps |
| Port-register skew | 44.4 ps | 42.4 ps at SS, 0 of 1,908 over | 40.6 ps at SS, 0 of 1,908 over |
| Pin slew at SS | 200 ps | 199.9 ps (a macro clock buffer's input) | 198.6 ps (the same) |
| Port buffers | every port buffered | met | met |
| DRC | no error beyond a stock block's | 0 | 0 |
| Routing (router's checker, opens, shorts) | no marker | pass | pass |
| LVS | clean | pass | pass |
| Register correspondence with the RTL | every register | 12,453 of 12,453 (patched RTL) | 12,453 of 12,453 |
| Equivalence | strip equal to base | each ECO netlist equal to the patched copy's resynthesis, 12,429 of 12,429 registers, with `test_mode` at 0 | the same, so equal to the base's |
| Frozen layout | ports, tree, placement, pins, outline of 1.1 kept | pass; 3 cells added, 0 moved, 6 nets rerouted | pass; 3 added, 0 moved, 9 rerouted |
| Pins of the two revisions | west, east, south equal; north order and x | pass (databases and LEFs) | |
| Scan | full scan, eight chains | 8 chains of 1,553 or 1,554 | same chains |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |

The project's own checks ran on the release 1.2 databases and the patched copy (one `make` each, in the build of the
sign-off runs), and all passed: the release hash check of the rebuilt 1.0 databases, the new reset run failing on the 1.0 RTL, the
four-state reset simulation, the equivalence proof of the surviving mutant, the scan shift through every chain of both
levels, the target checks of both levels, the pin comparison of the two release 1.2 databases, their hand-off views
(`make handoff-sync`) and the pin comparison of their LEFs; each broken twin (`-bad`) failed as it must. The
Banderole-SVW integration notes give the hand-off figures.

**Release 1.1 is signed off** under the constraints of its day. It is release 1.0 with the q_ready reset ECO on both
levels: `q_ready` is low at every edge at which the internal reset is asserted (Banderole-SVW interface specification,
section 10). It was built from commit 2b18969 by one clean `make signoff` in a fresh clone with an empty build folder,
which passed all 24 steps in 3 h 42 min (Run record: release 1.1, runs 25 and 26 of the runs table), and that record
holds its figures. Its record is commit 80f6fa9, and the README that names it is commit fea191e (tag v1.1). Both ECO
levels ended SIGNOFF PASS under the release bars (signoff/svw_ready.toml and signoff/svw_strip_ready.toml). With the
release 1.2 constraints those databases miss the hold above, so those two configurations now fail their slack check.

**Release 1.0 is signed off** and stays available (`make signoff-1.0`). It was built from commit e60a87c, with the RTL
frozen at commit 574d60f, and its record is commit ad7e06c (with the README of commit 9b2974c, tag v1.0). Both levels
ended SIGNOFF PASS under the release bars in its release run (Run record: release 1.0, runs 17 and 18), and that
record holds its targets table. Release 1.1 moved only these figures against it: `q_ready` setup at SS +48.5 ps (svw,
was +45.6) and +34.6 ps (svw_strip, was +48.7), hold at FF +0.2 ps in svw (was +0.9; the port registers' reference
arrival moved 0.5 ps earlier), the other port groups of svw by up to 2.1 ps, port-register skew in svw 42.4 ps (was
42.5), and one cell more in each level.

## What is closed and what is open

Closed: the interface specification, implementation plan and review table (doc/); the Murphi models of the fill
protocol and the lookup pipeline; the Python reference model; the RTL at K = 4, frozen; the self-checking testbench of
eleven runs (twelve on the patched copy of release 1.1), with coverage in CI; the locked throughput goal of 4.0 lane
steps a cycle (4.000 measured) and the cell ceiling; both levels built by one `make signoff` from a clean checkout to
the ECO stage's database, every check of the sign-off command passing on both under the release bars, and the hand-off
views (release 1.0). For release 1.1: the specification of `q_ready` through reset, the review of the change
(doc/design_review.rst, section 4), the patches in eco/ with a test that fails on the 1.0 RTL, the ECO script, the
sign-off configurations of both ECO levels with their recorded figures, and `make signoff` extended to rebuild 1.0,
compare its databases with the release 1.0 hash record and apply the ECO, whose release run passed every step. With
it, release 1.0's fault against the requirements is closed: there `q_ready` could be high for about one cycle after
`rst_n` fell while the internal reset was already asserted; reset_ready fails on the 1.0 RTL and passes on the patched
copy and on both ECO netlists in sign-off's gate-level runs. For release 1.2: `scan_en` and the test-mode `rst_n`
timed in sign-off, setup and hold at SS, TT and FF in both levels, as the constraints' comments, the plan (section 4)
and the interface specification (sections 3.2 and 10) now say; the synchroniser hold ECO that mends the one path they
found missing hold, with its own sign-off configurations and `make signoff` extended to apply it; both levels' sign-off
under the release bars and the own checks on their databases. Its release run is open below.

Closed at their cause in the third full run: the slow detailed route (the tree builder's non-default rule on the clock
nets; a level now routes in 22 minutes and 20 GB instead of 3 h 54 min and 35 GB, so the two levels route side by
side), port-register skew (82.2 ps in the second run, now 42.5 and 40.6 ps, by feed buffers in the tree step), the
ECO stage's route (8 minutes to 0 violations), pin slew and the `scan_out` port buffers (ECO stage), and for the strip
revision DRC, register correspondence, clock-pin slew and hold, which had stood at the first run.

Open, each with its figure from a release run (release 1.0's where the ECOs left it unchanged) or, for release 1.2,
from its sign-off under the release bars. None is changed in release 1.0, 1.1 or 1.2, since each would move the released databases. A
change that does lands only with its own run record and a new release number, and this README then names the release
whose figures it shows.

- Release 1.2 is not signed off: no clean `make signoff` of it has been made. One was started at commit e3b44e0 and
  stopped after 2 h 44 min, because on this machine, at about twice the release 1.0 run's stage times, it would take
  about eight hours (Run record: synchroniser hold ECO, section 7).
- The ECO's test-mode leg is not proved: equivalence holds `test_mode` at 0, where the AO21 passes `rst_n` directly.
  That the delayed leg also carries `rst_n` rests on the ECO script's connections and on the sign-off's gate-level
  runs of the bench, which do not observe the first synchroniser stage in test mode.
- The functional one-period bound of `rst_n` now passes through the AO21, at +16.0 ps (svw) and +7.0 ps (svw_strip)
  at SS, against +38.2 and +30.3 ps in release 1.1.
- flow/lib/eco_sync.tcl repeats about 40 lines of flow/lib/eco_ready.tcl (the search for wires that cross a new
  cell, and the reroute list) and 9 of flow/lib/eco.tcl, and its make rule and the own-check targets in eco/sync.mk
  repeat the shape of release 1.1's, because those are frozen with their releases (`duplicates --change`).
- The global route stage's database is not rebuilt bit for bit. Five builds of release 1.0 gave three forms of the
  base outline's (95,160,307, 95,160,319 and 95,160,363 bytes, the second in three builds) and two of the strip
  revision's. The DEF, the route guides, each instance's pin access index and each pin's preferred access points read
  from the base outline's three forms were the same, and every later stage's database was identical in all five builds
  (release 1.0 record, section 2; release 1.1 record, section 2). The cause was not found. The release hash check
  compares that database by its DEF and route guides when its bytes match no recorded form; that comparison leaves the
  rest of the database out, while the detailed route database after it is still compared by its bytes. In release
  1.1's release run the database matched a recorded form by its bytes. In the build of release 1.2's sign-off the
  strip revision's came out in a third form, equal to the record by its DEF and route guides, and in the stopped release
  run of 1.2 in the release 1.0 run's form.
- Clock skew at SS is 124.3 ps (svw) and 166.8 ps (svw_strip). No limit binds it, but it drives the hold repair.
- The input of a macro clock buffer (`macro_clock_buffer_10/A` in svw, `macro_clock_buffer_8/A` in svw_strip) is at
  199.9 and 198.6 ps of slew at SS, a clock net at the 200 ps data-slew limit.
- constraints/shift.sdc loads the `m_*` outputs with 4 fF, where constraints/func.sdc gives them 10 fF, as the
  interface specification's port timing section sets the shift mode.
- Thin margins: port-register skew passes by 1.9 ps (svw; 2.0 ps after the release 1.1 ECO) and 3.8 ps (strip), and
  the flow's estimate reads 7 to 9 ps below sign-off's; pin slew by 0.1 ps at `macro_clock_buffer_10/A`; fanout sits
  at the limit of 32; hold by 0.9 ps (svw; 0.2 ps after the release 1.1 ECO) and setup by 0.4 ps (strip); the
  functional `rst_n` bound by 7.0 ps (strip, release 1.2). Any later change of placement or tree can tip them.
- The tree step's single-register moves, when undone, were once seen to leave a state other than the one before them
  (third full run record, section 7); the cause was not found.
- The flow counts the 400 ps input budget and the reference register's clock arrival into the one-period bound of
  `rst_n`, which leaves it 7 to 10 ps short at global route; sign-off times that bound alone and passes it.
- A change to flow/common.mk does not by itself restart the flow, because the stages list only the level's
  configuration file as their prerequisite; after such a change the stage that reads the variable is made again by
  hand.
- Hold cells: 4,413 and 4,650 in the handed-over netlists, against the plan's 2,000.
- The macros are clocked 2 to 83 ps (base) and 22 to 55 ps (strip) ahead of the flops' mean in the flow's estimate,
  against the plan's 40. On the routed layout at SS they lie from 12.5 ps behind to 118.2 ps ahead (base) and 24.8 to
  55.6 ps ahead (strip), as the integration notes give them.
- After the release 1.1 ECO, hold at FF in svw passes by 0.2 ps, and `q_ready` setup in svw_strip falls from +48.7 to
  +34.6 ps, since the new gate is a stage more there.
- The interface specification asks the fill fabric to keep `m_fill_valid` low while `rst_n` is low; a fabric that
  synchronises its reset can still send a fill in the first cycles. The block drops it, but no test sends one (review
  row RV-06).
- The testbench of the patched copy leaves `q_ready` out of its check that outputs change only at clock edges, in a
  test-mode cycle in which `rst_n` changes, because the specification gives `q_ready` a path from `rst_n` there.
- Equivalence is proved with `test_mode` at 0. The test-mode behaviour of the ECO's reset term rests on the bench run
  reset_ready in sign-off's gate-level runs of both ECO netlists.
- The ECO script repeats ten lines of the timing ECO's script (the search for wires that cross a changed cell),
  because that script is frozen with release 1.0.
- One mutant survives sign-off's mutant check (the reset value of `recent_valid` in the leaf unit). `make
  formal-mutant` proves by k-induction that the block with that change gives the same leaf outputs from any state,
  with reset free; `make formal-mutant-bad` fails on a change that is seen. The proof treats the SRAM read data as
  free and equal in both copies, and sign-off still counts the mutant as a survivor.
- The duplicate report lists three repeats in the tree step: the two leaf scans of flow/lib/cts_post.tcl, the
  measuring passes of the gate and leaf feeds in flow/lib/clock_ports.tcl, and that file's branch walk against the
  ungated tree's walk in cts_post.tcl. Merging them changes a tree-step script, which restarts both levels from the
  tree, so it waits for the next full run.

## Building and checking

The project needs the installed `signoff` command (its sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. `make model` also needs `rumur` (Debian
package). Detailed routing of one level takes about 20 GB of memory and 25 minutes on 8 threads.

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, scan, and global placement of svw in build/svw |
| `make svw`, `make svw_strip` | one level to GDS, then the ECO stage (handed-over results in build/LEVEL/results/asap7/svw/eco) |
| `make eco` | the ECO stage of one level on its routed database |
| `make signoff` | both release 1.0 levels from a clean checkout to GDS side by side, their stage databases against runs/release_1_0.sha1, the release 1.1 and 1.2 ECOs on both, `signoff run --release` on each release 1.2 level (which compares its figures with runs/signoff.csv), then the own scripts on the release 1.2 databases and the patched copy, with a summary in build/signoff/summary.txt (3 h 22 min to 3 h 42 min in the three release runs of 1.1 on 15 cores, 39.3 GB at most; about twice that on a machine at half their speed) |
| `make signoff-1.0` | release 1.0 alone: both levels, `signoff run --release` on them and the own scripts, summary in build/signoff/summary_1_0.txt |
| `make eco-ready LEVEL=...` | the release 1.1 ECO of one level on its handed-over 1.0 database (results in build/LEVEL/results/asap7/svw/ready) |
| `make eco-sync LEVEL=...` | the release 1.2 ECO of one level on its handed-over 1.1 database (results in build/LEVEL/results/asap7/svw/sync) |
| `make scan-shift-sync`, `make check-targets-sync`, `make compare-pins-sync`, `make handoff-sync`, `make compare-pins-lef-sync` | the own checks and the hand-off views on the release 1.2 databases, each check with its `-bad` twin |
| `make patched`, `make bench-ready`, `make bench-ready-v10` | the patched copy; every bench run on it; the new reset run on the 1.0 RTL, which must fail |
| `make synth-ready`, `make four-state-ready` | resynthesis of the patched copy (the ECO levels' reference for equivalence); the four-state run on it |
| `make release-hashes`, `make release-hashes-bad`, `make release-hashes-grt-bad` | each rebuilt 1.0 stage database against the release 1.0 hash record (a global route database by its bytes, or else by its DEF and route guides), a changed record that must fail, and a global route database with one guide moved that must fail |
| `make signoff-record LEVEL=...` | `signoff run --record` of one level on its built databases, for a change that moves the recorded figures (with its own run record) |
| `make handoff-all` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels; `make compare-pins-lef` compares the two LEFs and each LEF with its database |
| `make ci` | what CI runs: sign-off of lock, design, bench, coverage and mutants on the patched copy, placement with its checks, early sign-off of both levels, the four-state run on the copy and the broken cases |
| `make scan-shift`, `make check-targets`, `make compare-pins` | the project's own checks of a level's routed database, each with a `-bad` twin that must fail |
| `make bench` | the testbench in Verilator, every run |
| `make model`, `make model-check` | the Murphi models (outside CI) and the reference model's property checks |
| `make four-state` | four-state Icarus simulation of the reset |
| `make formal-mutant`, `make formal-mutant-bad` | SymbiYosys proof that the surviving mutant is equivalent, and its broken twin |

CI calls `.ci/run`, which runs `make ci`. Sign-off of one check group while working:
`signoff run signoff/svw.toml --only bench --out build/signoff/work`.

rtl/, tb/ and the limits in signoff/ equal the locked copies, which freeze release 1.0's RTL and testbench; every
change to them since is a patch in eco/. The list of open sign-off items is tb/pending, which is empty.

## Documents

- doc/interface.rst: Banderole-SVW interface specification (ports, encodings, ordering, reset).
- doc/plan.rst: Banderole-SVW implementation plan (units, pipeline, floorplan, clocking, budgets, RTL freeze).
- doc/design_review.rst: review findings and the tests that cover them.
- doc/models.rst: the protocol models.
- doc/integration.rst: integration notes for the chip team (outline, pins, port timing, clock, scan, reset, power,
  hand-off files, open items), with figures of the release run.
- runs/: the table of runs and a record of each run that decided something.
