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

``make signoff-record LEVEL=svw_sync`` ran ``signoff run signoff/svw_sync.toml --record`` on the base outline's
release 1.2 database. Its verdict and checks:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 135 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  placement    4 of 4 items passed, 155 s
   PASS  structure    7 of 7 items passed, 164 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 402 s
   PASS  electrical   19 of 19 items passed, 404 s
   PASS  slack        36 of 36 items passed, 428 s
   PASS  corners      11 of 11 items passed, 430 s
   PASS  crossings    5 of 5 items passed, 480 s
   PASS  bench        15 of 15 items passed, 493 s
   PASS  frozen       6 of 6 items passed, 580 s
   PASS  lvs          7 of 7 items passed, 796 s
   PASS  macros       15 of 15 items passed, 1002 s
   PASS  coverage     3 of 3 items passed, 1104 s
   PASS  power        3 of 3 items passed, 1175 s
   (the run had not ended when this record was written)

The strip revision's ECO database was routed clean at 16:23:31 UTC, but its sign-off had not finished when this record was
written, and neither level has had its run under the release bars (``make signoff-level``), so release 1.2 is not
signed off.

6. Slack of the test-mode paths
===============================

The test-mode paths of the base outline after the ECO, in ps, from runs/tools/integration_figures.tcl on the layout
and parasitics of the run of section 5, against the same paths on release 1.1 (section 3):

================================  ==========  ==========  ==========  ==========
Path                              1.1, SS     1.2, SS     1.1, FF     1.2, FF
================================  ==========  ==========  ==========  ==========
``scan_en``, setup                +5314.6     +5314.6     +5593.9     +5593.9
``scan_en``, hold                 +173.2      +173.2      +94.6       +94.6
``rst_n``, setup                  +1666.4     +1665.2     +1797.9     +1797.2
``rst_n``, hold                   -38.8       +71.2       -29.3       +30.9
================================  ==========  ==========  ==========  ==========

The report lines of the ``rst_n`` hold path into the first stage after the ECO, at FF:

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

7. What was run and what was not
================================

Everything ran on one machine of 15 cores and 47 GB, in one build folder that started empty, with the thread counts
that the Makefile pins. ``make`` rebuilt both release 1.0 levels and both release 1.1 ECO levels from the flow of
commit fea191e, which this change leaves as it was: global placement from 10:44 UTC, both levels side by side to
14:32, and the release 1.1 ECO to 15:16. ``make release-hashes`` then compared the rebuilt release 1.0 files with
their record (section 5).

Not run:

* a release run of 1.2, one clean ``make signoff`` in a fresh clone, which takes three and a half hours and did not
  fit in the session that made these runs;
* ``make bench-ready-v10``, ``make four-state-ready`` and ``make formal-mutant``, which read only the patched copy's
  RTL and are unchanged by this ECO;
* the rest of the strip revision's timing run on release 1.1 (section 3): it was stopped after its slack check had
  reported, to free cores for the ECO, so its clock, constraint and exception checks did not finish there. The same
  checks passed on the base outline's run and on both release 1.2 runs.
