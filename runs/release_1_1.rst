.. ============================================================================
.. release_1_1.rst  Release 1.1: clean make signoff with the q_ready reset ECO
.. ============================================================================

==================================================
Run record: release 1.1
==================================================

1. Runs
=======

Release 1.1 is the q_ready reset ECO (Run record: q_ready reset ECO) on both release 1.0 databases. A release run is
one ``make signoff`` in a fresh clone of the commit built, with ``build/`` a link to a new, empty folder. It rebuilds
both release 1.0 levels, compares their stage databases with runs/release_1_0.sha1, applies the ECO to both, signs
off both ECO levels under the release bars and runs the project's own scripts on the ECO databases and the patched
copy. The machine had 15 cores and 47 GB of memory, and the thread counts were those that the Makefile pins (8 for
each flow stage and sign-off run, the two levels side by side). Memory was sampled every 20 s.

Three release runs were made. The third, of commit 2b18969, passed every step, and **release 1.1 is signed off** with
it. The first two each failed one own step and are kept below with their causes. In all three, both ECO levels ended
SIGNOFF PASS under the release bars, and every ECO database was bit for bit the trial's.

=================================  ========================  ========================  ========================
Item                               first run                 second run                third run
=================================  ========================  ========================  ========================
commit built                       d70e666                   c19be9a                   2b18969
started (UTC)                      2026-12-24 17:01:04       2026-12-24 21:06:54       2026-12-25 01:04:06
ended (UTC)                        2026-12-24 20:30:48       2026-12-25 00:28:59       2026-12-25 04:46:20
wall time of ``make signoff``      3 h 29 min 44 s           3 h 22 min 5 s            3 h 42 min 14 s
exit status                        2                         2                         0
steps passed                       22 of 23                  22 of 23                  24 of 24
step failed                        ``compare-pins-lef-bad``  ``release-hashes``        none
peak memory in use                 38.5 GB                   39.3 GB                   38.7 GB
peak memory at (UTC)               19:49:10, ECO stages      23:51:00, sign-off        04:08:33, sign-off
=================================  ========================  ========================  ========================

c19be9a differs from d70e666 in one step of ``make signoff`` and in documents. 2b18969 differs from c19be9a in the
release hash check and its record (a global route database whose bytes match no recorded form is compared by its DEF
and route guides, and the record gains their content lines), in one new step, ``release-hashes-grt-bad``, with its
broken case, in one reading tool of runs/tools, and in documents. The RTL patch, the ECO script, the sign-off
configurations and every other step are the same in all three.

In the first run, ``compare-pins-lef-bad`` failed because it could not run: it read the release 1.0 hand-off LEF
(build/svw/handoff/svw.lef), which this ``make signoff`` no longer writes, and the pin reader stopped with
``ORD-0001 ... svw.lef does not exist``. The step now reads the ECO's own LEF as ``compare-pins-lef-ready-bad``; run
alone on the first run's build, it failed on the moved pins (``compare_pins: 5 faults``), as it must. In the second
and third runs it passed.

In the second run, ``release-hashes`` failed on one file of 55: the base outline's global route database came out in
a third form (section 2). In the third run it passed on all 55 files by their bytes.

The third run's summary (build/signoff/summary.txt) is given below; the 24 steps give 27 lines, since three steps run
once for each level. A ``-bad`` step passes when its check fails on the broken input, as it must.

.. code-block:: text

   global-place LEVEL=svw                   PASS
   svw                                      PASS
   svw_strip                                PASS
   release-hashes                           PASS
   release-hashes-bad                       PASS
   release-hashes-grt-bad                   PASS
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
   compare-pins-lef-ready-bad               PASS

2. Release 1.0 databases
========================

In the first run, all 55 recorded files (every stage database, the scan-inserted netlist, the final netlists and the
GDS files, dates aside, of both levels) equalled the release 1.0 record. The base outline's global route database came
out in the second recorded form (the third full run's) and the strip revision's in the first (the release 1.0 run's).

In the second run, 54 of the 55 files equalled the record. The base outline's global route database (5_1_grt.odb)
matched neither recorded form:

.. code-block:: text

   DIFFERS svw/results/asap7/svw/base/5_1_grt.odb 7066226f1f72, recorded bb9c2ce7ac86 or a6b92ed78c9c
   RELEASE HASHES FAIL: 55 files compared, 1 missing or different

Its detailed route database and every later one were bit for bit the record's, as in every earlier build. The three
forms are 95,160,307 bytes (release 1.0 run), 95,160,319 (third full run and the first 1.1 run) and 95,160,363 (this
run). The third form first differs from the second 43.16 MB into the file, and the two files agree again over their last
51.6 MB; many 32-bit numbers in between read one higher in the third form. From each of the three forms,
scripts/grt_content.tcl wrote the same DEF (SHA-1 a0eb1951a0fe) and the same 867,478 route guides with their layers,
boxes and flags, and runs/tools/grt_access.py the same pin access index of each of the 86,863 instances, the same
287,663 preferred access points of the instances' pins with their ids, and the same 2,934 access points of the
block's pins. The stored table that differs was not identified, and the cause was not found.

The check now compares a global route database by its content when its bytes match no recorded form: the SHA-1 of the
DEF and the route guides that scripts/grt_content.tcl writes from it. runs/release_1_0.sha1 was made again by
scripts/release_hashes.py from the build folders of the release 1.0 run and the third full run; its SHA-1 lines are
unchanged, and it gains one content line for each of the four global route databases (the third full run's contents
equal the release run's). ``release-hashes-grt-bad``, a new step of ``make signoff``, moves one route guide of the
base outline's global route database by one guide height and must fail the comparison. With these changes (commit
ed025fd), ``release-hashes`` was run again alone on the second run's build: it passed on all 55 files, the base
outline's global route database by its content (``content ae958a3075f2, DEF and route guides equal the record's``),
and ``release-hashes-grt-bad`` and ``release-hashes-bad`` failed on their broken inputs, as they must. That rerun was
not a release run.

In the third run, of 2b18969, all 55 files equalled the record by their bytes, and the comparison by content was not
needed. As in the first run, the base outline's global route database came out in the second recorded form
(``SAME svw/results/asap7/svw/base/5_1_grt.odb a6b92ed78c9c (second recorded form)``) and the strip revision's in the
first (82f29676d2ee):

.. code-block:: text

   RELEASE HASHES PASS: 55 files compared, 0 missing or different

``release-hashes-bad`` failed on the changed record (``RELEASE HASHES FAIL: 28 files compared, 1 missing or
different``), and ``release-hashes-grt-bad`` on the moved guide (``DIFFERS svw/results/asap7/svw/base/5_1_grt.odb
e59a6e1d155b, recorded bb9c2ce7ac86 or a6b92ed78c9c; content 3c5c602ce1ec, recorded ae958a3075f2``), as they must.
Over the five builds of release 1.0 so far, the base outline's global route database came out in the first form
once, the second three times and the third once.

3. The ECO
==========

The ECO stage of each level (``make eco-ready``) added one ``AND2x4_ASAP7_75t_SL`` (``eco_ready_reset_gate``) beside
the ready decode, in the site of one decap fill cell (``FILLER_129_1052`` in ``svw``, ``FILLER_133_1002`` in
``svw_strip``), and tapped the active-low internal reset from the nets ``net10828`` and ``net14367`` of its buffer
tree. In all three runs its handed-over databases were bit for bit the trial's. Sign-off's ``frozen`` and ``goals``
checks counted the change against the release 1.0 database:

=====================================  ==============================  ==============================
ECO figure                             ``svw_ready``                   ``svw_strip_ready``
=====================================  ==============================  ==============================
cells added                            1 (goal at most 1)              1 (goal at most 1)
cells removed, moved, resized          0, 0, 0 (goals 0)               0, 0, 0 (goals 0)
nets rerouted                          5 (goal at most 5)              5 (goal at most 5)
handed-over database, SHA-1            a71ce483d1e4                    ff6f43dab616
=====================================  ==============================  ==============================

The resynthesised netlist of the patched copy, the ECO levels' reference for equivalence, has 73,303 cells against
release 1.0's 73,003. It is a new synthesis of the changed RTL, and only its equivalence with each handed-over
netlist is judged.

4. Test
=======

The bench run reset_ready fails on the release 1.0 RTL (``bench-ready-v10``, third run; the same six errors in the
first two):

.. code-block:: text

   ERROR q_ready 1 at edge 487, edge 3 of the reset (rst_n 0 test_mode 0), low expected at edges 487 to 622
   ERROR q_ready 1 at edge 768, edge 3 of the reset (rst_n 0 test_mode 0), low expected at edges 768 to 903
   ERROR q_ready 1 at edge 1010, edge 3 of the reset (rst_n 0 test_mode 0), low expected at edges 1010 to 1145
   ERROR q_ready 1 at edge 1560, edge 1 of the reset (rst_n 0 test_mode 1), low expected at edges 1560 to 1695
   ERROR q_ready 1 at edge 1839, edge 1 of the reset (rst_n 0 test_mode 1), low expected at edges 1839 to 1974
   ERROR q_ready 1 at edge 2079, edge 1 of the reset (rst_n 0 test_mode 1), low expected at edges 2079 to 2214
   BENCH FAIL 6 errors

On the patched copy, sign-off's ``bench`` check ran all twelve runs of the bench, reset_ready among them, and passed
on both ECO levels; its ``gatesim`` check ran them on the resynthesised and the final netlist of each ECO level and
passed. ``four-state-ready`` passed on the copy, and ``four-state-ready-bad`` failed with the reset held off, as it
must.

5. Timing before and after
==========================

The slack of ``q_ready``, of the new path through the reset term, and each level's worst setup and hold in the
functional mode are given below, in ps. The release 1.0 figures are from the release 1.0 run (Run record: release
1.0); the 1.1 figures from the third run's sign-off of the ECO levels, read by runs/tools/integration_figures.tcl on
the layout and parasitics that sign-off extracted (one corner a session), and from sign-off's report.

=========================================  ============  ============  ============  ============
Path                                       ``svw`` 1.0   ``svw`` 1.1   strip 1.0     strip 1.1
=========================================  ============  ============  ============  ============
``q_ready`` setup at SS                    +45.6         +48.5         +48.7         +34.6
``q_ready`` hold at FF                     +73.0         +76.6         +85.0         +93.8
reset term to ``q_ready``, setup at SS     none          +92.1         none          +188.5
reset term to ``q_ready``, hold at FF      none          +168.0        none          +123.6
worst setup, SS                            +3.9          +3.9          +0.4          +0.4
worst hold, FF                             +0.9          +0.2          +2.7          +2.7
port-register skew at SS                   42.5          42.4          40.6          40.6
=========================================  ============  ============  ============  ============

Every figure of the 1.1 columns, and each port group's worst path at SS and FF that runs/tools/integration_figures.tcl
writes, equals the trial's (Run record: q_ready reset ECO, section 4), where the reasons for the changes are given. In
the shift mode, sign-off's worst register setup at SS stays at +4.99 ns (``svw``) and +5.03 ns (``svw_strip``), the
one-period bound of ``rst_n``. The synchroniser bypass now gives ``rst_n`` a combinational path to ``q_ready`` in that
mode, as the Banderole-SVW interface specification, section 10, sets out; its output setup at SS is +1.29 ns and
+1.34 ns. Shift-mode hold equals the functional mode's (+0.2 and +2.7 ps).

6. Sign-off
===========

In all three runs, both ECO levels ran ``signoff run --release`` side by side (``make signoff-level``), so nothing
could be open and the record check compared each figure with the rows of runs/signoff.csv. The third run's figures are
below.

=====================================  ==============================  ==============================
Figure                                 ``svw_ready``                   ``svw_strip_ready``
=====================================  ==============================  ==============================
verdict (``--release``)                SIGNOFF PASS                    SIGNOFF PASS
checks passed                          30                              30
not applicable                         antenna, rebuilt, levels,       antenna, rebuilt, levels,
                                       faults                          faults
setup at SS, hold at FF                +3.9 ps, +0.2 ps                +0.4 ps, +2.7 ps
port-register skew at SS               42.4 ps (at most 44.4)          40.6 ps
clock-pin slew at TT                   50.1 ps (at most 60)            45.3 ps
pin slew at SS                         199.9 ps (at most 200)          198.6 ps
DRC beyond a stock block, IR drop      0, 2.16%                        0, 2.20%
power at the workload, TT              112.9 mW                        112.1 mW
equivalence with the patched RTL's     12,429 of 12,429 registers      12,429 of 12,429 registers
resynthesis
register correspondence with the RTL   12,453 of 12,453                12,453 of 12,453
mutants, all and control               29 of 30, 20 of 20              29 of 30, 20 of 20
coverage, lines                        798 of 798                      798 of 798
=====================================  ==============================  ==============================

Every item of both reports equals the trial's, read item by item from the second and third runs' report.json files,
apart from the folder names and the wall times. In the first run, too, every figure equalled the trial's except the RTL
simulation's wall time. Equivalence was proved with ``scan_en`` and ``test_mode`` at 0; the test-mode behaviour of the
reset term rests on reset_ready in sign-off's gate-level runs of both ECO netlists. The surviving mutant is the leaf
unit's ``recent_valid`` reset value, as in release 1.0.

7. Own scripts
==============

Every own step of the third run passed, and every ``-bad`` twin failed on its broken input, as it must. The new reset
run fails on the release 1.0 RTL at the ``q_ready`` check in both modes (``bench-ready-v10``, section 4). The four-
state run passes on the patched copy and fails with the reset held off. The leaf unit's surviving mutant is proved
equivalent (``formal-mutant``), and its broken twin fails. The scan shift simulation passed through all eight chains
of both ECO netlists, and failed on a netlist with two flops' scan inputs swapped. The target checks passed on both
ECO databases (6.0% SLVT of 81,142 and 81,856 cells; utilization 51.9% and 58.4% routed) and failed on the broken
database. The pin comparison passed on the two ECO databases and failed on moved pins. ``handoff-ready`` wrote the
hand-off views of both ECO databases, whose Liberty views and LEFs equal the trial's byte for byte (the GDS and SPEF
differ only in their dates: the third run's GDS differs from the second run's in its 202 and 198 date records alone,
and its SPEF in its date line); the pin comparison of their LEFs passed, and ``compare-pins-lef-ready-bad`` failed on
the moved pins of a copy of the base outline's LEF, as it must.

8. Not run
==========

In the third run the base outline's global route database matched a recorded form by its bytes, so the comparison by
content ran only on the moved guide of ``release-hashes-grt-bad``, and on the second run's third form in the rerun of
section 2. The hand-off views were checked for presence and pins only, as in release 1.0; their timing arcs were read
by runs/tools/model_arcs.py for the integration notes, and in the third run they equal the trial's, as the views do;
no limit judges them.
