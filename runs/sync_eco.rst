.. ============================================================================
.. sync_eco.rst  Test-mode timing of scan_en and rst_n, and its ECO
.. ============================================================================

=================================
Run record: synchroniser hold ECO
=================================

1. Fault
========

Up to release 1.1, sign-off read constraints/func.sdc with ``scan_en`` held at 0 and constraints/shift.sdc with
``scan_en`` held at 1, and the shift constraints gave ``rst_n`` a maximum delay of one shift period and no hold check.
Static timing does not time a path from a pin that case analysis holds, so the ``scan_en`` tree and its 12,543 SE
pins had no setup or hold check in either mode, and the test-mode paths from ``rst_n`` had no hold check. The
functional constraints said the opposite of ``scan_en``, and the interface specification (section 10) takes ``rst_n``
in test mode as a synchronous input with a minimum outside delay of 0. Only the flow's own hold repair, on its
estimates and before the routed database, had ever timed the ``scan_en`` paths.

The lines below are from runs/tools/integration_figures.tcl in the shift mode at SS, on the layout and parasitics of
sign-off's timing run of the release 1.1 base outline (section 3), with the release 1.1 shift constraints read in
their place (``SVW_IF_SDC``, ``SVW_IF_UNTIMED="scan_en rst_n"``), and from the ``report_checks`` that it writes beside
them. The only path from ``rst_n`` was the maximum delay to ``q_ready``. FF gave the same lines, with +1591.9 ps.

.. code-block:: text

   port scan_en max none - -
   port scan_en min none - -
   port rst_n max 1290.6 rst_n q_ready
   port rst_n min none - -

   # scan_en, max, report_checks -from scan_en
   No paths found.
   # scan_en, min, report_checks -from scan_en
   No paths found.
   # rst_n, min, report_checks -from rst_n
   No paths found.

2. Constraints
==============

constraints/shift.sdc now holds only ``test_mode`` at 1. ``scan_en`` is free there, so its paths to the scan flops
and clock gates are timed, setup and hold, from the 4.0 ns maximum and 0 minimum outside delays of every shift input,
together with the capture paths that the scan input no longer hides. The maximum delay and the hold false path of
``rst_n`` are gone from the shift mode, so ``rst_n`` is timed there as a synchronous input. The sign-off
configurations lose their shift-mode crossing entry for ``rst_n``, which named it asynchronous. The functional mode is
unchanged apart from the comment on ``scan_en``, and the flow reads the same constraints as before, so the release
databases are rebuilt bit for bit. Early sign-off of both levels passed with the new constraints (5 exceptions, where
there were 8).

3. Release 1.1 under the new constraints
========================================

``signoff run signoff/svw_ready.toml --only timing`` and the same of the strip revision timed the release 1.1
databases with the new constraints. Both databases were rebuilt by ``make`` for this run, and their SHA-1 equals
release 1.1's (a71ce483d1e4 and ff6f43dab616). Every timing check passed but slack, which failed on one endpoint in
each level, in the shift mode at every corner:

.. code-block:: text

   svw_ready        FAIL  slack        33 of 36 items passed, 677 s
           fail hold/shift/SS: -0.038756 ns (at least 0), rst_n to u_reset_sync.sample_first$_DFF_P_/D; 1 of 38827 endpoints miss, by 0.03876 ns in all
           fail hold/shift/TT: -0.030448 ns (at least 0), rst_n to u_reset_sync.sample_first$_DFF_P_/D; 1 of 38827 endpoints miss, by 0.03045 ns in all
           fail hold/shift/FF: -0.029324 ns (at least 0), rst_n to u_reset_sync.sample_first$_DFF_P_/D; 1 of 38827 endpoints miss, by 0.02932 ns in all
   svw_strip_ready  FAIL  slack        33 of 36 items passed, 658 s
           fail hold/shift/SS: -0.031392 ns (at least 0), rst_n to u_reset_sync.sample_first$_DFF_P_/D; 1 of 38827 endpoints miss, by 0.03139 ns in all
           fail hold/shift/TT: -0.024193 ns (at least 0), rst_n to u_reset_sync.sample_first$_DFF_P_/D; 1 of 38827 endpoints miss, by 0.02419 ns in all
           fail hold/shift/FF: -0.022308 ns (at least 0), rst_n to u_reset_sync.sample_first$_DFF_P_/D; 1 of 38827 endpoints miss, by 0.02231 ns in all

The lines of runs/tools/integration_figures.tcl in the shift mode with the new constraints, in ps:

================================  ==========  ==========  ================  ================
Path                              ``svw`` SS  ``svw`` FF  ``svw_strip`` SS  ``svw_strip`` FF
================================  ==========  ==========  ================  ================
``scan_en``, setup                +5314.6     +5593.9     +5280.5           +5565.4
``scan_en``, hold                 +173.2      +94.6       +129.2            +65.4
``rst_n``, setup (``q_ready``)    +1666.4     +1797.9     +1721.2           +1822.1
``rst_n``, hold (first stage)     -38.8       -29.3       -31.4             -22.3
================================  ==========  ==========  ================  ================

The miss is on the path from ``rst_n`` to the first synchroniser stage, which sits on a tree leaf about 30 ps (FF) and
50 ps (SS) later than the register mean from which the outside delays count. The path is an input buffer and a wire.
In the functional mode the same path is bounded by one period with ``-ignore_clock_latency``, and that bound counts
the 400 ps outside delay and the reference register's arrival, so at SS it leaves only +38.2 ps (``svw``) and +30.3 ps
(``svw_strip``), less than the hold miss at the same corner in the base outline and no room for any margin in the strip
revision. A delay that mends hold
at SS adds the same delay to that bound, so no delay in the shared path can meet both. The other test-mode paths from
``rst_n`` run through the bypass gates and the reset tree, and every one of them passed, as did the ``scan_en`` paths.

4. ECO
======

flow/lib/eco_sync.tcl gives the first stage a second leg for test mode. An ``AO21x1_ASAP7_75t_L`` now drives the
stage's data pin: ``rst_n`` directly while ``test_mode`` is low, and ``rst_n`` ANDed with ``test_mode`` in an
``AND2x2_ASAP7_75t_L`` and delayed by one ``HB4xp67_ASAP7_75t_L`` while it is high. Both legs carry ``rst_n``, so the
logic is unchanged and the equivalence with the resynthesised patched copy holds. Case analysis on ``test_mode`` cuts
the unused leg in each mode, so the functional bound sees the direct leg and the shift mode's hold the delayed one. The
cells go into runs of fill cells next to the stage, no cell moves, and the script reroutes the ``rst_n`` data net, both
``test_mode`` select nets and the wires that crossed the new sites.

The first form of the ECO had no AND2: an AO22 took the delayed ``rst_n`` on B1 and ``test_mode`` on B2. Its ECO
routed cleanly, and its record run on the base outline passed equivalence, frozen layout, crossings and the bench,
with the shift mode's hold met, but failed the functional setup:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 735 s
           fail setup/func/SS: -0.020268 ns (at least 0), rst_n to eco_sync_leg_gate/B1; 1 of 26286 endpoints miss, by 0.02027 ns in all

With ``test_mode`` at 0 the timer cut the arc from B1, and ended the maximum delay from ``rst_n`` at B1 itself, after
the delay cell. The AND2 now blocks the leg ahead of the delay, so the bound ends at its input, with the arrival of
the direct leg. That run was stopped after this line, and both levels' ECO was run again in the second form.

The second form ran by ``make eco-sync`` on each level's release 1.1 database, in the build folder of section 3, both
levels side by side on 15 cores. Its figures are given below.

=============================================  ============================  ============================
Figure                                         ``svw``                       ``svw_strip``
=============================================  ============================  ============================
AO21 placed at (um)                            106.056, 6.345                101.736, 32.265
AND2 placed at (um)                            100.710, 5.265                102.438, 34.155
delay cell placed at (um)                      100.683, 3.645                101.223, 33.075
fill cells removed                             4                             4
nets rerouted besides the three new ones       3                             6
detailed route, violations by pass             0                             2, 0
detailed route, time and peak memory           10 min 27 s, 17.5 GB          19 min 1 s, 17.1 GB
antenna violations                             0                             0
ECO stage, start of script to GDS (UTC)        15:34:41 to 16:16:11          15:34:41 to 16:23:31
=============================================  ============================  ============================

5. Sign-off
===========

``make signoff-record LEVEL=svw_sync`` and ``make signoff-record LEVEL=svw_strip_sync`` ran ``signoff run --record``
on the two release 1.2 databases of section 4, side by side at 8 threads each, from 17:29 UTC to 18:31 (base outline)
and 18:27 (strip revision), with the configurations of commit dde0570. Each wrote its 15 figures to runs/signoff.csv.
Both ended SIGNOFF FAIL on one item of one check, the reroute goal:

.. code-block:: text

   svw_sync        FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 6 (at most 3)
   svw_strip_sync  FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 9 (at most 6)

The goals had been set from the nets that the ECO reroutes besides the three new ones, while the figure counts every
net whose wires changed, the new ones too; the ECO runs list 6 and 9 nets to reroute (``FLW-0978``). The goals are now
6 and 9 (commit e3b44e0), and ``signoff run --only goals,frozen,size,bench`` on the same databases then passed
``nets_rerouted`` on both levels. That partial run measures no die area, so the goals check itself ended ERROR there
on ``die_area_um2``; the goals are judged in full in the release-bar runs below. Every other check of both record
runs passed:

==========================  =====================  ===================================
Check                       ``svw_sync``           ``svw_strip_sync``
==========================  =====================  ===================================
lock, size, design          pass                   pass
placement, structure, grid  pass                   pass
equiv, rtl                  pass                   pass
parasitics, electrical      pass                   pass
slack                       36 of 36               36 of 36
corners, clocks, sdc        pass                   pass
constrained, exceptions     pass                   pass
crossings, frozen           pass                   pass
bench, gatesim, coverage    pass                   pass
mutants                     pass                   pass
lvs, drc, routing, macros   pass                   pass
power, ir                   pass                   pass
rebuilt, antenna, levels,   not applicable         not applicable
faults, record
==========================  =====================  ===================================

With the goals set, ``make signoff-level LEVEL=svw_sync`` and ``make signoff-level LEVEL=svw_strip_sync`` ran
``signoff run --release`` on the same databases, side by side at 8 threads each, from 21:16 UTC to 21:58 and 21:56,
with the configurations and runs/signoff.csv of commit e3b44e0. Under the release bars nothing may be open, and the
record check compares the main figures with runs/signoff.csv. Both ended SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS svw_sync: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS svw_strip_sync: 30 passed; not applicable: antenna, rebuilt, levels, faults

=====================================  ==============================  ==============================
Figure                                 ``svw_sync``                    ``svw_strip_sync``
=====================================  ==============================  ==============================
setup at SS, hold at FF, every mode    +3.9 ps, +0.2 ps                +0.4 ps, +2.7 ps
shift mode, worst setup at SS          +1.67 ns (``rst_n`` to          +1.72 ns
                                       ``q_ready``)
timed endpoints, exceptions            66,153, 5                       66,153, 5
port-register skew at SS, functional   42.4 ps (at most 44.4)          40.6 ps
port-register skew at SS, shift        67.1 ps (at most 500), over     85.5 ps
                                       all 12,429 registers
clock-pin slew at TT                   50.1 ps (at most 60)            45.3 ps
pin slew at SS                         199.9 ps (at most 200)          198.6 ps
DRC beyond a stock block, IR drop      0, 2.16%                        0, 2.20%
power at the workload, TT              112.9 mW                        112.1 mW
ECO: cells added, removed, moved,      3, 0, 0, 0 (goals 3, 0, 0, 0)   3, 0, 0, 0 (goals 3, 0, 0, 0)
resized
ECO: nets rerouted                     6 (goal at most 6)              9 (goal at most 9)
mutants, all and control               29 of 30, 20 of 20              29 of 30, 20 of 20
record check                           15 figures within 2%            15 figures within 2%
=====================================  ==============================  ==============================

Read item by item from the two runs' report.json files, every item of each release-bar run equals that of its record
run, apart from the folder names in two items, the reroute goal and the record check, which the record runs did not
judge; among the figures only the RTL simulation's wall time differs. Equivalence was proved with ``scan_en`` and
``test_mode`` at 0. The timed endpoints rose from release 1.1's 53,609 to 66,153, since the shift mode now times the
``scan_en`` paths to the scan flops and clock gates, and the exceptions fell from 8 to 5.

6. Slack of the test-mode paths
===============================

The test-mode paths of both levels before and after the ECO are given below, in ps, each the worst path from the pin,
read by runs/tools/integration_figures.tcl in the shift mode, one corner a session. The release 1.1 columns are those
of section 3. The release 1.2 columns are read on the layout and parasitics of the release-bar runs of section 5; the
record runs gave the same figures.

================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Path                              ``svw``     ``svw``     ``svw``     ``svw``     strip       strip       strip       strip
                                  1.1, SS     1.2, SS     1.1, FF     1.2, FF     1.1, SS     1.2, SS     1.1, FF     1.2, FF
================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
``scan_en``, setup                +5314.6     +5314.6     +5593.9     +5593.9     +5280.5     +5280.5     +5565.4     +5565.4
``scan_en``, hold                 +173.2      +173.2      +94.6       +94.6       +129.2      +129.2      +65.4       +65.4
``rst_n``, setup (``q_ready``)    +1666.4     +1665.2     +1797.9     +1797.2     +1721.2     +1717.1     +1822.1     +1818.8
``rst_n``, hold (first stage)     -38.8       +71.2       -29.3       +30.9       -31.4       +73.7       -22.3       +38.1
================================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The functional one-period bound of ``rst_n`` into the first stage, read the same way in the functional mode, now
passes through the AO21: at SS it is +16.0 ps in the base outline and +7.0 ps in the strip revision, against +38.2 and
+30.3 ps in release 1.1. Both levels meet it, the strip revision with little margin. The reset term's paths to
``q_ready`` moved by up to 0.5 ps (setup at SS +91.9 and +188.0 ps, against +92.1 and +188.5; hold at FF +168.1 and
+123.6 ps, against +168.0 and +123.6), which was not traced to a net, and every other port group's worst path at SS
and FF is that of release 1.1.

The report lines of the base outline's ``rst_n`` hold path into the first stage after the ECO, at FF:

.. code-block:: text

   Startpoint: rst_n (input port clocked by shift_clk)
   Endpoint: u_reset_sync.sample_first$_DFF_P_
                      0.00  201.86 v input external delay
      2.72    9.39    3.74  205.60 v rst_n (in)
      2.66    5.40    9.16  214.75 v input1020/Y (BUFx12f_ASAP7_75t_SL)
      0.72    4.88   11.04  225.79 v eco_sync_leg_enable/Y (AND2x2_ASAP7_75t_L)
      1.28   17.28   36.86  262.65 v eco_sync_leg_delay/Y (HB4xp67_ASAP7_75t_L)
      0.80    6.74   12.18  274.83 v eco_sync_leg_gate/Y (AO21x1_ASAP7_75t_L)
              6.75    0.11  274.94 v u_reset_sync.sample_first$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                            274.94   data arrival time
              6.94    0.19  232.09 ^ u_reset_sync.sample_first$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      8.00  240.09   clock uncertainty
                      3.99  244.09   library hold time
                            244.09   data required time
                            244.09   data required time
                           -274.94   data arrival time
                             30.86   slack (MET)

7. Release run
==============

A release run of 1.2, one ``make signoff`` in a fresh clone of commit e3b44e0 with ``build/`` a link to a new, empty
folder, started at 18:31:30 UTC. It was stopped by hand at 21:15:56, 2 h 44 min in, while the strip revision's
release 1.0 detailed route ran, because it could not end in the session. This machine ran each stage at about half the
speed of the machines of the release 1.0 and 1.1 runs, as the stage times below show against the release 1.0 run's
(Run record: release 1.0, section 2). At twice the 3 h 42 min of release 1.1's release run, with the release 1.2 ECO
and its sign-off added, the whole ``make signoff`` would have taken about eight hours. Every stage
database that it wrote equals that of the build of sections 3 to 6 (runs/tools/stage_table.py against that build),
except the strip revision's global route database, which came out in the recorded form of the release 1.0 run
(82f29676d2ee) where the build's had matched the record only by its DEF and route guides (section 8).

The wall times, in minutes and seconds, of the base outline's stages in both runs, each with the other level's stage
beside it where the release 1.0 run had one:

=====================  =================  =================  ======
Stage of ``svw``       release 1.0 run    this run           ratio
=====================  =================  =================  ======
``1_2_yosys``          2:35               5:12               2.01
``3_3_place_gp``       5:40               10:28              1.85
``3_4_place_resized``  2:09               4:21               2.02
``3_5_place_dp``       2:02               4:05               2.01
``4_1_cts``            17:52              35:22              1.98
``5_1_grt``            12:37              24:24              1.93
``5_2_route``          27:19              58:07              2.13
=====================  =================  =================  ======

Release 1.2 is therefore not signed off: the requirements sign a design off on one clean ``make signoff``, and that
run has not been made.

8. What was run and what was not
================================

Everything but the release run ran in one build folder that started empty, on machines of 15 cores and 47 GB, with
the thread counts that the Makefile pins. ``make`` rebuilt both release 1.0 levels and both release 1.1 ECO
levels from the flow of commit fea191e, which this change leaves as it was: global placement from 10:44 UTC, both
levels side by side to 14:32, and the release 1.1 ECO to 15:16. ``make release-hashes`` on that build passed on all
55 files: the strip revision's global route database by its DEF and route guides, the others by their bytes. The
release 1.1 ECO databases' SHA-1 equal release 1.1's (section 3). The own checks of the ECO databases
(``scan-shift-sync`` and ``check-targets-sync`` on both levels, ``compare-pins-sync``, ``handoff-sync`` and
``compare-pins-lef-sync``, each with its ``-bad`` twin) passed there, beside the record runs of section 5.

The base outline's first record run, on the second form, was stopped at the end of the session that made it, after
its routing check; the runs of section 5 replace it. The strip revision's timing run on release 1.1 (section 3) was
stopped after its slack check had reported, to free cores for the ECO, so its clock, constraint and exception checks
ran only on the release 1.2 databases, where they passed in both levels (section 5).

The own steps of ``make signoff`` that read only the patched copy or the release 1.0 databases ran on the same build
after the release run had been stopped, and each passed: ``release-hashes-bad`` and ``release-hashes-grt-bad``
failed on their broken inputs, as they must; ``bench-ready-v10`` failed on the release 1.0 RTL with the six errors of
release 1.1's record; ``four-state-ready`` passed and its ``-bad`` twin failed; ``formal-mutant`` proved the leaf
unit's surviving mutant equivalent by k-induction and ``formal-mutant-bad`` failed. So every step of ``make signoff``
has passed on one build folder, but over two sessions and by separate ``make`` calls, not as one clean run.

Not run: the release run of 1.2 to its end (section 7). The ECO's test-mode leg has no proof: equivalence holds
``test_mode`` at 0 (section 4).
