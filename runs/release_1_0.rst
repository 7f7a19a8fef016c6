.. ============================================================================
.. release_1_0.rst  Release 1.0: clean make signoff of both levels
.. ============================================================================

==================================================
Run record: release 1.0
==================================================

1. Run
======

Release 1.0 is commit e60a87c, built by one ``make signoff`` in a fresh clone of it with ``build/`` a link to a new,
empty folder. The machine had 15 cores (AMD EPYC) and 47 GB of memory. The thread counts were those that the Makefile
pins: 8 for each flow stage and 8 for each sign-off run, with the two levels and their sign-off runs side by side.
Nothing that the run reads changed while it ran.

=========================================  ==================================================================
Item                                       Value
=========================================  ==================================================================
commit built                               e60a87c
started, ended                             06:09:54 and 08:47:15 UTC, 24 December 2026
wall time of ``make signoff``              2 h 37 min 20 s
exit status                                0
peak memory in use on the machine          32.1 GB, sampled every 20 s (at 08:11:57, with both sign-off runs)
largest process                            19.0 GB (resident set of a detailed route)
=========================================  ==================================================================

The run's summary (build/signoff/summary.txt) is given below. Every step passed. A ``-bad`` step passes when its
check fails on the broken input, as it must.

.. code-block:: text

   global-place LEVEL=svw               PASS
   svw                                  PASS
   svw_strip                            PASS
   signoff-level LEVEL=svw              PASS
   signoff-level LEVEL=svw_strip        PASS
   four-state                           PASS
   four-state-bad                       PASS
   formal-mutant                        PASS
   formal-mutant-bad                    PASS
   scan-shift LEVEL=svw                 PASS
   scan-shift LEVEL=svw_strip           PASS
   scan-shift-bad                       PASS
   check-targets LEVEL=svw              PASS
   check-targets LEVEL=svw_strip        PASS
   check-targets-bad                    PASS
   compare-pins                         PASS
   compare-pins-bad                     PASS
   handoff-all                          PASS
   compare-pins-lef                     PASS
   compare-pins-lef-bad                 PASS

2. Stages
=========

The wall time, peak memory and database hash of each stage are given below, as runs/tools/stage_table.py read them
from the release run's logs and results, against the databases of the third full run (Run record: third full run of
both levels). A hash is the first 12 digits of the SHA-1 of the stage's database. A GDS is hashed with the dates of its
library and cells set to zero, because the writer stamps them. The ECO stage's own script has no closing line in its
log, so its wall time is the log file's lifetime and its memory was not recorded. The strip revision reads the base
outline's scan-inserted netlist, so its synthesis logs are empty.

.. code-block:: text

   == svw
   var   stage                         wall  peak GB  sha1         against reference
   base  1_1_yosys_canonicalize        0:05      0.2  none
   base  1_2_yosys                     2:35      0.5  none
   base  1_synth                       0:14      0.6  e4877f1f12c6 same
   base  2_1_floorplan                 1:08      0.9  ca3ce78c8051 same
   base  2_2_floorplan_macro           0:10      0.6  f599ed92e3bb same
   base  2_3_floorplan_tapcell         0:10      0.5  ddd24dbd5bd9 same
   base  2_4_floorplan_pdn             0:15      0.6  bb1edfacf708 same
   base  3_1_place_gp_skip_io          0:10      0.5  bb1edfacf708 same
   base  3_2_place_iop                 0:12      0.6  bb1edfacf708 same
   base  3_3_place_gp                  5:40      1.6  51fa2e30ae9c same
   base  3_4_place_resized             2:09      1.1  822d4a834596 same
   base  3_5_place_dp                  2:02      1.2  35f6034ea1e9 same
   base  4_1_cts                      17:52      1.9  eda74a7588d1 same
   base  5_1_grt                      12:37      3.1  bb9c2ce7ac86 differs
   base  5_2_route                    27:19     19.0  04cd48312773 same
   base  5_3_fillcell                  0:14      0.9  5fd67be29ccd same
   base  6_1_fill                      0:08      0.7  5fd67be29ccd same
   base  6_report                      5:04      3.2  1f6c04138ed9 same
   base  6_1_merge                     0:12      0.8  1daa2d9a7e3f same
   eco   eco                          14:06      n/a  54b538e89252 same
   eco   6_report                      4:58      3.2  54b538e89252 same
   eco   6_1_merge                     0:11      0.8  f26f62a57b06 same
   == svw_strip
   var   stage                         wall  peak GB  sha1         against reference
   base  1_2_yosys                     0:00      0.0  none
   base  1_synth                       0:09      0.6  51b7cb74431e same
   base  2_1_floorplan                 1:12      0.9  8d07b06576ab same
   base  2_2_floorplan_macro           0:11      0.6  f17b8a16a1b4 same
   base  2_3_floorplan_tapcell         0:08      0.5  b85207272938 same
   base  2_4_floorplan_pdn             0:10      0.6  af5a20d761e0 same
   base  3_1_place_gp_skip_io          0:07      0.5  af5a20d761e0 same
   base  3_2_place_iop                 0:08      0.6  af5a20d761e0 same
   base  3_3_place_gp                 14:51      1.7  ee752efe20aa same
   base  3_4_place_resized             2:10      1.0  91acb74659e4 same
   base  3_5_place_dp                  2:23      1.2  ba7e0b239a8b same
   base  4_1_cts                      16:27      1.9  e0fd56190a06 same
   base  5_1_grt                      12:55      3.0  82f29676d2ee differs
   base  5_2_route                    27:06     15.9  b2bd6bae8e19 same
   base  5_3_fillcell                  0:13      0.9  36b2e7c77966 same
   base  6_1_fill                      0:09      0.7  36b2e7c77966 same
   base  6_report                      4:37      3.2  4b582a10d4b3 same
   base  6_1_merge                     0:09      0.8  3c5be8534198 same
   eco   eco                          12:03      n/a  7ebc2cc89b1a same
   eco   6_report                      4:32      3.2  7ebc2cc89b1a same
   eco   6_1_merge                     0:10      0.8  0f7ffef7b30f same

Every stage database is bit for bit the third full run's except the global route's (5_1_grt). The handed-over
databases (eco/6_final.odb), their netlists and their GDS files (dates aside) are identical, so the released layout is
the one that the third full run signed off.

The global route database differs from the third full run's in 12 bytes of 95 MB. At byte 43,908,121 one stored list
holds 45 entries instead of 46, and the file ends 12 bytes earlier. The DEF and the route guides written from the two
databases are byte for byte the same, and the detailed route that reads them produced the same database in both runs,
with the same violation counts in every pass (24,027, 3,124, 2,164, 86 and 0 in the base outline). Run alone twice on
the base outline's tree database at 3 threads, the router's pin access, which the global route stage runs first, gave
identical databases. The cause was not found. The SPEF and the SDC that the
ECO stage writes also differ, but only in the SPEF's date line and in the order of four derate lines of the SDC.

The two levels routed side by side, the base outline in 27 min 19 s (19.0 GB) and the strip revision in 27 min 6 s
(15.9 GB). The strip revision's global placement took 14 min 51 s with the base outline's tree step beside it.

3. Sign-off
===========

The level step of ``make signoff`` runs ``signoff run signoff/NAME.toml --release`` on the level's databases, so the
release bars apply (nothing may be open) and the ``record`` check compares the run's main figures with the committed
runs/signoff.csv. Both levels ran side by side, after both were built and while no detailed route was running, in
about 19 minutes.

=====================================  ==============================  ==============================
Figure                                 ``svw``                         ``svw_strip``
=====================================  ==============================  ==============================
verdict (``--release``)                SIGNOFF PASS                    SIGNOFF PASS
checks passed                          29                              30
not applicable                         frozen, antenna, rebuilt,       antenna, rebuilt, levels,
                                       levels, faults                  faults
record check                           17 of 17 items, every figure    17 of 17 items, every figure
                                       equal to the recorded one       equal to the recorded one
setup at SS, hold at FF                +3.9 ps, +0.9 ps                +0.4 ps, +2.7 ps
shift mode setup, hold                 +4.99 ns, +0.9 ps               +5.03 ns, +2.7 ps
port-register skew at SS               42.5 ps (at most 44.4)          40.6 ps
clock-pin slew at TT                   50.1 ps (at most 60)            45.3 ps
pin slew at SS                         199.9 ps (at most 200)          198.6 ps
DRC beyond a stock block, IR drop      0, 2.16%                        0, 2.20%
power at the workload, TT              112.9 mW                        112.1 mW
mutants, all and control               29 of 30, 20 of 20              29 of 30, 20 of 20
=====================================  ==============================  ==============================

Of the 87 and 90 figures in each level's report, every one equals the third full run's except the wall time of the
RTL simulation. runs/signoff.csv is therefore unchanged.

4. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each level in each mode are given below, as
runs/tools/path_excerpt.py read them from sign-off's own reports (timing/MODE/CORNER/setup.rpt and hold.rpt). Times
are arrivals from the clock edge at ``clk``, and the largest delays are the four largest stage delays of the data
part.

.. code-block:: text

   == svw func setup SS
   u_query.age2_step[373]$_DFF_P_ to u_leaf.macro_row[0][1]$_DFF_P_ (group core_clk): slack +3.9 ps
     launch 413.2 ps at the start, capture clock 1239.3 ps at the end, data arrival 1186.9 ps
     largest delays:
          97.6 ps  _066371_/Y (OR5x1_ASAP7_75t_SL)
          89.8 ps  u_query.age2_step[373]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          46.9 ps  _066800_/Y (OA211x2_ASAP7_75t_L)
          46.0 ps  _068451_/Y (OA21x2_ASAP7_75t_L)
   == svw func hold FF
   q_pos_x[111] to u_query.age0_step[689]$_DFF_P_ (group core_clk): slack +0.9 ps
     launch 202.4 ps at the start, capture clock 234.4 ps at the end, data arrival 247.1 ps
     largest delays:
          25.3 ps  input240/Y (BUFx2_ASAP7_75t_L)
          16.4 ps  q_pos_x[111] (in)
           3.1 ps  u_query.age0_step[689]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   == svw shift setup SS
   rst_n to u_leaf.row_fresh[2][217]$_SDFF_PP0_ (group path delay): slack +4987.3 ps
     launch 4402.7 ps at the start, no capture clock (maximum delay), data arrival 4985.2 ps
     largest delays:
          87.0 ps  place10326/Y (BUFx10_ASAP7_75t_L)
          80.9 ps  place10320/Y (BUFx8_ASAP7_75t_L)
          65.9 ps  place10321/Y (BUFx5_ASAP7_75t_L)
          58.5 ps  place10845/Y (BUFx5_ASAP7_75t_L)
   == svw shift hold FF
   q_pos_x[111] to u_query.age0_step[689]$_DFF_P_ (group shift_clk): slack +0.9 ps
     launch 202.4 ps at the start, capture clock 234.4 ps at the end, data arrival 247.1 ps
     largest delays:
          25.3 ps  input240/Y (BUFx2_ASAP7_75t_L)
          16.4 ps  q_pos_x[111] (in)
           3.1 ps  u_query.age0_step[689]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   == svw_strip func setup SS
   u_fill.arrival_tag[0]$_DFF_P_ to u_fill.slot_fresh[2]$_DFF_P_ (group core_clk): slack +0.4 ps
     launch 416.2 ps at the start, capture clock 1248.3 ps at the end, data arrival 1221.3 ps
     largest delays:
         106.5 ps  _076091_/Y (OA211x2_ASAP7_75t_SL)
          70.3 ps  _109754_/Y (OA211x2_ASAP7_75t_SL)
          58.1 ps  _109918_/Y (OA31x2_ASAP7_75t_SL)
          57.4 ps  _110154_/Y (AO221x2_ASAP7_75t_SL)
   == svw_strip func hold FF
   u_fill.arrival_data[15]$_DFF_P_ to u_fill.g_node[1].data[15]$_DFF_P_ (group core_clk): slack +2.7 ps
     launch 204.3 ps at the start, capture clock 284.8 ps at the end, data arrival 294.0 ps
     largest delays:
          41.7 ps  hold18344/Y (HB4xp67_ASAP7_75t_L)
          35.7 ps  u_fill.arrival_data[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          12.2 ps  _069796_/Y (INVx1_ASAP7_75t_L)
           0.1 ps  u_fill.g_node[1].data[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   == svw_strip shift setup SS
   rst_n to u_leaf.row_valid[1][52]$_SDFF_PP0_ (group path delay): slack +5030.7 ps
     launch 4405.9 ps at the start, no capture clock (maximum delay), data arrival 4940.3 ps
     largest delays:
         108.5 ps  place12482/Y (BUFx3_ASAP7_75t_L)
          96.6 ps  place12483/Y (BUFx8_ASAP7_75t_L)
          69.8 ps  place12493/Y (BUFx5_ASAP7_75t_L)
          58.9 ps  place12958/Y (BUFx2_ASAP7_75t_L)
   == svw_strip shift hold FF
   u_fill.arrival_data[15]$_DFF_P_ to u_fill.g_node[1].data[15]$_DFF_P_ (group shift_clk): slack +2.7 ps
     launch 204.3 ps at the start, capture clock 284.8 ps at the end, data arrival 294.0 ps
     largest delays:
          41.7 ps  hold18344/Y (HB4xp67_ASAP7_75t_L)
          35.7 ps  u_fill.arrival_data[15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          12.2 ps  _069796_/Y (INVx1_ASAP7_75t_L)
           0.1 ps  u_fill.g_node[1].data[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

In the shift mode the worst setup path is the one-period bound on ``rst_n``, which has no capture clock. The worst hold
path of each level is the same path in both modes.

5. Own scripts and hand-off views
=================================

The project's own scripts ran after the sign-off runs, each as its own ``make`` target, and all passed (section 1).
The scan shift simulation shifted a pattern through all eight chains of each level (1,554 flops on chains 0 to 4 and
1,553 on chains 5 to 7, 12,429 in all, no mismatch and no unknown bit), and the target check found 6.0% SLVT cells in
each level (4,883 of 81,141 and 4,888 of 81,855).

``make handoff-all`` wrote the GDS, netlist, SPEF, LEF, the slow and fast Liberty views and the SDC of each mode for
both levels from the release databases, and the pin comparison passed on the two routed databases and on the two LEFs
and each LEF against its database. Each ``-bad`` twin failed on its broken input, as it must. Every hand-off file
equals the third full run's, except that the strip revision's two SDC files give the same lines in another order, and
that the GDS and the SPEF differ only in their dates.

The figures that the Banderole-SVW integration notes give were read on this run's results and equal those read on the
third full run's: the timing models' arcs (runs/tools/model_arcs.py), the port-group slacks and clock arrivals on
sign-off's layout (runs/tools/integration_figures.tcl, one corner a session) and the outline and pin bands
(runs/tools/outline_figures.tcl, on databases whose hashes are equal).

6. Between the built commit and the tag
=======================================

Tag v1.0 is set on the commit that carries this record. Between e60a87c and that commit, ``git diff --name-status``
touches only README.md, doc/ and runs/, as given below, so that ``make signoff`` at v1.0 rebuilds the released
databases.

.. code-block:: text

   M  README.md
   M  doc/design_review.rst
   M  doc/integration.rst
   M  doc/interface.rst
   M  doc/plan.rst
   M  runs/index.rst
   A  runs/release_1_0.rst
   A  runs/tools/integration_figures.tcl
   A  runs/tools/model_arcs.py
   A  runs/tools/outline_figures.tcl
   A  runs/tools/path_excerpt.py
   A  runs/tools/stage_table.py

7. Not run or not checked
=========================

- The global route database is not reproduced bit for bit (section 2), and the cause was not found. Every later stage
  is.
- Sign-off's notes say what its checks left out. The kit's DRC deck ran on 84 of the base outline's 420 windows and
  76 of the strip revision's 378, drawn by its seed. ASAP7 has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins and no device was extracted. The SRAMs are black boxes taken as their LEF pins. Equivalence was
  compared with ``scan_en`` and ``test_mode`` at 0, and the ``scan_out`` outputs were not compared. Paths through the
  SRAMs, power and IR drop rest on the typical-only SRAM views and are estimates, the drop is static with ideal
  supplies at the feed points, and the activity comes from a run without cell delays, so glitch power is left out.
- The run was made once. No second clean run was made to show that the global route database is the only one that
  changes from run to run.
- The open items of the README and of the integration notes stand as they were, since each would move the released
  databases: clock skew of 124.3 and 166.8 ps at SS, hold cells 4,413 and 4,650 against the plan's 2,000, macro clock
  offsets against the plan's 40 ps, the SRAM clock buffer input at 199.9 ps against 200, the thin margins of section 3,
  the shift mode's 4 fF load on the ``m_*`` outputs, flow/common.mk as no prerequisite of the stages, ``q_ready``
  during reset entry and the surviving mutant.
