.. ============================================================================
.. third_full_run.rst  Third full run of both levels: tree without its routing rule, port-register feeds
.. ============================================================================

==================================================
Run record: third full run of both levels
==================================================

1. Runs
=======

This run was made on a machine that held no build results of the earlier runs, so both levels were built again from
synthesis: the frozen RTL of commit 574d60f, the flow of commit 7021b4d (tree step), ``make svw`` on cores 8 to 14 and
the strip revision (``make final`` and ``make eco`` with ``LEVEL=svw_strip``) on cores 0 to 7, each on 8 threads,
side by side. Synthesis, floorplan and global placement of the base outline are those of commit 4488f74, whose later
changes touch only the tree step; the strip revision read the base's scan-inserted netlist of that placement.

Two changes at their cause went into this run:

- the tree builder no longer gives the clock nets its non-default rule (``-apply_ndr none`` in ``CTS_ARGS``);
- the tree step holds the port registers near their mean arrival with feed buffers (plan, section 4.1).

Earlier attempts on the same placement were stopped once a CTS-only trial of the next form had done better
(section 3): run 4 (single-register moves, before commit 4488f74) in its global route, run 5 (commit 4488f74, leaf
feeds) after the base outline's ECO route and the strip revision's global route, and run 6 (commit bcc6f04, gate
feeds) in its global route. Run 5's router figures are in section 2.

2. Clock tree without the non-default rule
==========================================

The builder's rule (double spacing, one rule for each gate's subtree) was the cause of the slow detailed routes of the
second run. Without it, on the base outline:

============================================  ===========================  ===========================
Figure                                        second full run (with rule)  run 5 (without rule)
============================================  ===========================  ===========================
detailed route, 0th pass                      48 min, 25,944 violations    6 min 14 s
violations after the 1st and 2nd passes       4,001 and 2,625              3,052 and 2,009
passes to 0 violations                        6                            6 (52, 1, 1, 0 after the 3rd to 6th)
detailed route, whole                         3 h 54 min, peak 35.0 GB     19 min 51 s, peak 18.5 GB
ECO stage's route, to 0 violations            37 min 29 s (rule taken off) 11 min 7 s, peak 17.5 GB
============================================  ===========================  ===========================

All on 8 threads. The ECO of run 5 changed 61 cells (8 port buffers, 4 flops sized up for slew, setup sizing and 20
hold buffers) and rerouted 168 nets and 89 nets crossing them; its route went 887, 34, 7, 1, 1, 0. Since a route
now takes 20 minutes and 18.5 GB, the two levels route side by side.

3. Port-register skew at the tree step
======================================

Sign-off holds the 1,907 registers on port paths within 44.4 ps (5% of the period) of their mean clock arrival at
every corner; the second run's routed base had them at 82.2 ps at SS. The flow's estimate at SS after the tree step
(placement parasitics, clock wires on M5) was read for each form below; the tree step finds 1,908 port registers.

===  ================================================  ==================  ==================  ===============
No.  Form                                              base outline        strip revision      run
===  ================================================  ==================  ==================  ===============
0    none (builder, leaf splits, gate balance)         +77.9 ps            +57.3 ps            runs 4, 5
1    leaf buffers moved up their branch (branch        55.1 ps, 273 over   n/a                 second run,
     ``next-run``, tree stage of the second run)       25 ps                                   tree only
2    single registers moved to a net within 30 um      +79.7 ps, 108 over  n/a                 run 4
                                                       20 ps
3    feed buffer for each clock net off by more than   +48.5 ps, 172 over  +49.9 ps, 369 over  run 5
     20 ps on average, linear wire estimate            20 ps               20 ps
4    gate feeds, then leaf feeds and guarded single    +35.2 ps, 10 over   -48.1 ps, 293 over  run 6
     moves, linear wire estimate                       20 ps               20 ps
5    as 4, wire delay growing with the square of the   +35.1 ps, 10 over   +32.0 ps, 116 over  run 7 (this
     feed's length, sources within 120 um             20 ps               20 ps               run)
===  ================================================  ==================  ==================  ===============

Form 2 fails because a register moved onto a net delays the others on it; form 3 leaves whole gate subtrees late
(the 78 latest base registers, 40 to 49 ps late, all hung below ``u_query.g_payload[7].u_gate_age0``, whose gate the
gate balance could not move, since it looks only within 30 um of the gate). In form 4 the strip revision's north
port registers came out at -48 and +45 ps: one feed had taken its source 208 um away, across the macro row, where the
wire and the leaf buffer's slower input edge cost 120 ps against a linear estimate of 42. The delay that a feed adds,
read off the 24 feeds of that tree step, is 0.0019 ps/um2 times its length squared (3 ps at 42 um, 82 ps at 208 um),
and form 5 uses it.

Sign-off's figures for the routed databases of form 5 are in section 6.

4. Flow figures
===============

The flow's own figures, at SS for setup and FF for hold with the flow's constraints, placement parasitics after the
tree step and global-route parasitics after global route:

=========================================  ========================  ========================
Stage                                      svw                       svw_strip
=========================================  ========================  ========================
synthesis, cells                           73,003                    frozen netlist
tree step: leaves split, far leaves        48 split, 38 restrung     29 split, 38 restrung
tree step: gates, clock nets fed           2 gates, 16 nets          2 gates, 22 nets
port registers after the tree step         +35.1 ps worst, 10 over   +32.0 ps worst, 116 over
                                           20 ps                     20 ps
setup and hold WNS after the tree step     +2.8 ps and -2.4 ps       -12.4 ps and +4.0 ps
global route overflow                      0                         0
setup WNS after global route               -9.8 ps (``rst_n``),      -7.6 ps (``rst_n``),
                                           next path +3.7 ps         next path +0.4 ps
hold WNS after global route                met (+12.0 ps)            met (+11.3 ps)
=========================================  ========================  ========================

The worst setup path at global route is again ``rst_n``, which the flow times with the port budget and sign-off by its
maximum delay alone (second full run record, section 2).

5. Detailed route and ECO
=========================

=============================================  ============================  ============================
Figure                                         svw                           svw_strip
=============================================  ============================  ============================
detailed route, violations by pass             24,027, 3,124, 2,164, 86, 0   to 0
detailed route, time and peak memory           22 min 32 s, 19.7 GB          21 min 27 s, 16.6 GB
ECO: port buffers, sized drivers               8, 3                          0, 2
ECO: hold buffers, setup resizes               33, 10                        24, 2
ECO: cells changed, nets rerouted              45; 97 and 64 crossing        26; 57 and 36 crossing
ECO route, violations by pass                  340 ... 0                     195, 1, 0
ECO route, time and peak memory                8 min 26 s, 17.2 GB           8 min 7 s, 16.7 GB
hold cells in the handed-over netlist          4,413                         4,650
=============================================  ============================  ============================

The two levels were routed side by side (cores 0 to 7 and 8 to 14), 36 GB together. The routed and ECO'd layouts are
shown below (runs/svw_third_run.png and runs/svw_strip_third_run.png).

.. image:: svw_third_run.png

.. image:: svw_strip_third_run.png

6. Sign-off
===========

Each level's configuration was run in full on its ECO database, on 8 threads, the two side by side. The first run of
each ended ``SIGNOFF FAIL`` only because signoff/pending still held the second run's rows, under which nothing failed
any longer (``nothing fails under the pending row ...: remove the row``): every other check of both levels passed.
The rows were removed and each level was run again in full with ``--record`` (25 and 23 minutes, side by side, with
the own checks below running beside them): **svw ends SIGNOFF PASS with 28 checks passed, svw_strip SIGNOFF PASS with
29 passed**, the rest not applicable, and the figures went to runs/signoff.csv. The figures below are the first run's,
which the recorded run repeated (same setup and hold slack, cells and power in runs/signoff.csv).

.. code-block:: text

   SIGNOFF PASS svw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS svw_strip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ==============================  ==============================
Figure                                 svw                             svw_strip
=====================================  ==============================  ==============================
setup slack, func, SS                  +3.9 ps                         +0.4 ps
hold slack, func, FF                   +0.9 ps                         +2.7 ps
setup and hold slack, shift            +4,987 ps, +0.9 ps              +5,031 ps, +2.7 ps
port-register skew, SS / TT / FF       42.5 / 30.4 / 24.0 ps           40.6 / 32.8 / 29.2 ps
(limit 44.4 ps, 1,907 registers)       ``u_query.age0_step[666]``      ``u_query.age0_step[728]``
clock-pin slew at TT (limit 60 ps)     50.1 ps                         45.3 ps
clock skew, mean arrival at SS         124.3 ps, 375.8 ps              166.8 ps, 379.9 ps
pin slew at SS (limit 200 ps)          199.9 ps, macro_clock_buffer_10  198.6 ps, macro_clock_buffer_8
fanout (limit 32)                      32                              32
port buffers                           every port                      every port
DRC beyond a stock block               0                               0
register correspondence (rtl)          12,453 of 12,453                12,453 of 12,453
routing, LVS, equivalence, frozen      pass                            pass
static IR drop                         2.16% (15.1 mV)                 2.20% (15.4 mV)
power at the workload, TT              112.9 mW (72.5 mW macros)       112.1 mW
mutants, all and control               29 of 30, 20 of 20              29 of 30, 20 of 20
cells placed, utilization              81,141, 51.9%                   81,855, 58.4%
=====================================  ==============================  ==============================

Every miss of the second run is closed: the slew of the five nets and the eight unbuffered ``scan_out`` ports by the
ECO stage, which now routes in minutes; port-register skew (82.2 ps before) by the tree step's feeds; and for the strip
revision, whose sign-off last stood at the first run, DRC, register correspondence, clock-pin slew, pin slew and hold.

The project's own checks were then run on the same databases, each by its own ``make`` target: ``four-state``,
``formal-mutant``, ``scan-shift`` of both levels, ``check-targets`` of both levels (Vt mix 6.0% SLVT and 94.0% LVT in
svw; utilization 49.6% and 55.8% by the floorplan check after global placement, 51.9% and 58.4% routed),
``compare-pins``, ``handoff-all`` (712 s) and ``compare-pins-lef`` passed, and each ``-bad`` twin failed on its broken
input as it must.

Several figures pass by little: port-register skew by 1.9 ps (svw) and 3.8 ps (strip), where sign-off reads 7 to 9 ps
more than the flow's estimate at the tree step; pin slew by 0.1 ps and 1.4 ps, both on a macro clock buffer's input,
whose feed wire the ECO's sizing pass drives with a BUFx16f; fanout at the limit; hold by 0.9 ps (svw) and setup by
0.4 ps (strip). A later change of placement or tree can tip any of them.

7. Not run or not checked
=========================

- The flow's estimate of port-register skew reads 7 to 9 ps below sign-off's, and the tree step aims at 20 ps; no
  margin for that gap is set, and the figures above pass by 1.9 and 3.8 ps.
- The single-register moves of the tree step were seen to leave a state other than the one before them when undone
  (strip revision of run 6, 179 registers over 20 ps before the pass and 293 after its undo); the cause was not found.
  In this run they kept 24 and 74 moves.
- Hold cells: 4,413 and 4,650 in the handed-over netlists, against the plan's 2,000.
- The macros are clocked 2 to 83 ps (svw) and 22 to 55 ps (strip) ahead of the flops' mean in the flow's estimate at
  the tree step, against the plan's 40.
- Synthesis, floorplan and placement were not rerun after commit 4488f74; their scripts did not change after it.
- The run was made stage by stage, with earlier attempts stopped on the way, not by one ``make signoff`` from a clean
  checkout. ``make signoff`` now runs the two levels side by side (commit of this record), and its clean run is the
  release run still to be made.

8. Clean run, started
=====================

``make signoff`` was started at commit c3634e4 in a fresh clone with an empty build folder, the two levels side by
side. It was stopped with the working session, 43 minutes in, before either level was routed, so it has no verdict.
Up to where it came, every stage database it wrote had the same SHA-1 as this run's (ORFS's per-stage summary):

=========================  ==============================  ==============================
Stage                      svw                             svw_strip
=========================  ==============================  ==============================
1_synth                    e4877f1f12c6 (same)             51b7cb74431e (same)
2_1_floorplan              ca3ce78c8051 (same)             8d07b06576ab (same)
3_3_place_gp               51fa2e30ae9c (same)             ee752efe20aa (same)
3_5_place_dp               35f6034ea1e9 (same)             ba7e0b239a8b (same)
4_1_cts                    eda74a758877 (same)             not reached
=========================  ==============================  ==============================

The clean run takes about two and a half hours on 15 cores; it is the release run still to be made.

