.. ============================================================================
.. release_1_1.rst  Release 1.1: clean make signoff with the q_ready reset ECO
.. ============================================================================

==================================================
Run record: release 1.1
==================================================

1. Run
======

The first release run of 1.1 built commit d70e666 by one ``make signoff`` in a fresh clone of it with ``build/`` a link to a new,
empty folder. The run rebuilt both release 1.0 levels, compared their stage databases with runs/release_1_0.sha1,
applied the q_ready reset ECO to both (Run record: q_ready reset ECO), signed off both ECO levels under the release
bars and ran the project's own scripts on the ECO databases and the patched copy. The machine had 15 cores and 47 GB
of memory, and the thread counts were those that the Makefile pins (8 for each flow stage and sign-off run, the two
levels side by side).

=========================================  ==================================================================
Item                                       Value
=========================================  ==================================================================
commit built                               d70e666
started, ended                             17:01:04 and 20:30:48 UTC, 24 December 2026
wall time of ``make signoff``              3 h 29 min 44 s
exit status                                2 (one step failed)
peak memory in use on the machine          38.5 GB, sampled every 20 s (at 19:49:10, during the ECO stages)
=========================================  ==================================================================

The run's summary (build/signoff/summary.txt) is given below. A ``-bad`` step passes when its check fails on the
broken input, as it must. 22 of the 23 steps passed. ``compare-pins-lef-bad`` failed because it could not run: it
reads the release 1.0 hand-off LEF (build/svw/handoff/svw.lef), which this ``make signoff`` no longer writes, and the
pin reader stopped with ``ORD-0001 ... svw.lef does not exist``. The step now reads the ECO's own LEF as
``compare-pins-lef-ready-bad``. Run alone on this build with the same settings, it failed on the moved pins
(``compare_pins: 5 faults``), as it must. Release 1.1 therefore needs one more clean run of the fixed commit.

.. code-block:: text

   global-place LEVEL=svw                   PASS
   svw                                      PASS
   svw_strip                                PASS
   release-hashes                           PASS
   release-hashes-bad                       PASS
   synth-ready                              PASS
   eco-ready LEVEL=svw                      PASS
   eco-ready LEVEL=svw_strip                PASS
   signoff-level LEVEL=svw_ready            PASS
   signoff-level LEVEL=svw_strip_ready      PASS
   bench-ready-v10                          PASS
   four-state-ready                         PASS
   four-state-ready-bad                     PASS
   formal-mutant                            PASS
   formal-mutant-bad                        PASS
   scan-shift-ready LEVEL=svw               PASS
   scan-shift-ready LEVEL=svw_strip         PASS
   scan-shift-ready-bad                     PASS
   check-targets-ready LEVEL=svw            PASS
   check-targets-ready LEVEL=svw_strip      PASS
   check-targets-bad                        PASS
   compare-pins-ready                       PASS
   compare-pins-bad                         PASS
   handoff-ready                            PASS
   compare-pins-lef-ready                   PASS
   compare-pins-lef-bad                     FAIL

2. Release 1.0 databases and the ECO
====================================

Both release 1.0 levels were built in about 2 h 17 min, side by side after the base outline's placement.
``make release-hashes`` then found all 55 recorded files equal to the release 1.0 record: every stage database, the
scan-inserted netlist, the final netlists and the GDS files (dates aside) of both levels. The base outline's global
route database came out in the second recorded form (the third full run's) and the strip revision's in the first
(the release 1.0 run's), so the two forms recorded for that stage both occur. ``release-hashes-bad`` failed on a
record with one hash changed, as it must.

The ECO stage of each level (``make eco-ready``) wrote the same lines as in the trial, and its handed-over databases
are bit for bit those of the trial (SHA-1 a71ce483d1e4 for ``svw`` and ff6f43dab616 for ``svw_strip``). The
resynthesised netlist of the patched copy also equals the trial's.

3. Sign-off
===========

Both ECO levels ran ``signoff run --release`` side by side, so nothing could be open and the record check compared
each figure with the rows of runs/signoff.csv. Every figure of both reports equals the trial's except the RTL
simulation's wall time.

=====================================  ==============================  ==============================
Figure                                 ``svw_ready``                   ``svw_strip_ready``
=====================================  ==============================  ==============================
verdict (``--release``)                SIGNOFF PASS                    SIGNOFF PASS
checks passed                          30                              30
not applicable                         antenna, rebuilt, levels,       antenna, rebuilt, levels,
                                       faults                          faults
setup at SS, hold at FF                +3.9 ps, +0.2 ps                +0.4 ps, +2.7 ps
shift mode setup, hold                 +1.29 ns, +0.2 ps               +1.34 ns, +2.7 ps
port-register skew at SS               42.4 ps (at most 44.4)          40.6 ps
clock-pin slew at TT                   50.1 ps (at most 60)            45.3 ps
DRC beyond a stock block, IR drop      0, 2.16%                        0, 2.20%
power at the workload, TT              112.9 mW                        112.1 mW
mutants, all and control               29 of 30, 20 of 20              29 of 30, 20 of 20
cells added, removed, moved, resized   1, 0, 0, 0                      1, 0, 0, 0
nets rerouted                          5                               5
=====================================  ==============================  ==============================

The shift-mode setup figure is the worst shift-mode path at SS. In release 1.0 the table gave the one-period bound
of ``rst_n`` there. The ``q_ready`` and reset-term slacks, and the port groups that the ECO moved, are those of the
trial (Run record: q_ready reset ECO, section 4), since the databases and every report figure are the same.

4. Own scripts
==============

The new reset run fails on the release 1.0 RTL at the q_ready check in both modes (``bench-ready-v10``), and the
four-state run passes on the patched copy and fails with the reset held off. The leaf unit's surviving mutant is
proved equivalent (``formal-mutant``), and its broken twin fails. The scan shift simulation passed on both ECO
netlists, the target checks on both ECO databases, and the pin comparison on the two ECO databases. ``handoff-ready``
wrote the hand-off views of both ECO databases, and the pin comparison of their LEFs passed.

5. Not run
==========

The hand-off views were checked for presence and pins only, as in release 1.0. Nothing else of ``make signoff`` was
left out.
