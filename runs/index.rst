.. ============================================================================
.. index.rst  Table of implementation runs
.. ============================================================================

=====================
Banderole-SVW runs
=====================

1. Runs
=======

Every run that decided something is listed below, newest last. Slack is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 25 ps setup uncertainty, ideal clocks and placement parasitics. Hold is at the fast corner. Area is the
standard-cell area without the macros.

=====  ==========================  ============  =========  =========  =========  ========  =====  ==========  ==============================
No.    Run                         Stage         WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area (um2)  Record
=====  ==========================  ============  =========  =========  =========  ========  =====  ==========  ==============================
1      trial synthesis, K = 4..6   synthesis     n/a        n/a        n/a        n/a       n/a    8,481       trial synthesis record
2      first placement, run 1      global place  -77.3      -0.08      -10.1      0.195     n/a    10,756      first placement record
3      first placement, run 2      global place  -38.9      -0.90      -23.8      0.195     n/a    10,754      first placement record
4      placement at 384c965        global place  -35.8      -1.80      -24.3      n/a       n/a    10,760      first placement record
5      svw back end, 1696d46       global route  -50.1      -0.34      met        0         n/a    20,641      first back-end record
6      svw_strip back end          global route  -24.2      -0.08      met        0         n/a    n/a         first back-end record
7      svw, 574d60f                sign-off      -0.9       -0.003     -2.5       0         27     11,790      first full run record
8      svw_strip, 574d60f          sign-off      +6.7       0          -3.0       0         18     11,654      first full run record
9      svw, flow 2563d42           global route  -8.4       -0.009     +11.0      0         n/a    n/a         second full run record
10     svw_strip, flow 2563d42     global route  -6.8       -0.008     +11.4      0         n/a    n/a         second full run record
11     svw, flow 2563d42           final report  +11.6      0          -3.9       0         n/a    12,048      second full run record
12     svw, flow 2563d42           sign-off      +12.1      0          +0.4       0         0      11,880      second run sign-off record
13     svw, flow 7021b4d           global route  -9.8       -0.010     +12.0      0         n/a    n/a         third full run record
14     svw_strip, flow 7021b4d     global route  -7.6       -0.009     +11.3      0         n/a    n/a         third full run record
15     svw, flow 7021b4d, ECO      sign-off      +3.9       0          +0.9       0         0      11,890      third full run record
16     svw_strip, flow 7021b4d     sign-off      +0.4       0          +2.7       0         0      11,947      third full run record
17     svw, release 1.0, e60a87c   sign-off      +3.9       0          +0.9       0         0      11,890      release 1.0 record
18     svw_strip, release 1.0      sign-off      +0.4       0          +2.7       0         0      11,947      release 1.0 record
19     svw, q_ready ECO trial      sign-off      +3.9       0          +0.2       0         0      11,891      q_ready reset ECO record
20     svw_strip, q_ready ECO      sign-off      +0.4       0          +2.7       0         0      11,947      q_ready reset ECO record
21     svw, release 1.1, d70e666   sign-off      +3.9       0          +0.2       0         0      11,891      release 1.1 record
22     svw_strip, release 1.1      sign-off      +0.4       0          +2.7       0         0      11,947      release 1.1 record
23     svw, release 1.1, c19be9a   sign-off      +3.9       0          +0.2       0         0      11,891      release 1.1 record
24     svw_strip, release 1.1      sign-off      +0.4       0          +2.7       0         0      11,947      release 1.1 record
25     svw, release 1.1, 2b18969   sign-off      +3.9       0          +0.2       0         0      11,891      release 1.1 record
26     svw_strip, release 1.1      sign-off      +0.4       0          +2.7       0         0      11,947      release 1.1 record
27     svw, 1.1, test-mode timing  sign-off      +3.9       0          -29.3      0         n/a    11,891      synchroniser hold ECO record
28     svw_strip, 1.1, same        sign-off      +0.4       0          -22.3      0         n/a    11,947      synchroniser hold ECO record
29     svw, 1.2 ECO, dde0570       sign-off      +3.9       0          +0.2       0         0      11,891      synchroniser hold ECO record
30     svw_strip, 1.2 ECO          sign-off      +0.4       0          +2.7       0         0      11,947      synchroniser hold ECO record
31     svw, 1.2, release bars      sign-off      +3.9       0          +0.2       0         0      11,891      synchroniser hold ECO record
32     svw_strip, 1.2, same        sign-off      +0.4       0          +2.7       0         0      11,947      synchroniser hold ECO record
=====  ==========================  ============  =========  =========  =========  ========  =====  ==========  ==============================

Rows 7 and 8 are sign-off's own figures on the routed databases, with extracted parasitics, one corner a session. Their
hold column is the functional mode at FF. The DRC column counts the kit deck's markers beyond a stock block's.

Row 12 is sign-off's own run on the routed base of row 11, before the ECO stage, with the configuration's database
paths pointed at the flow's routed database; it was not recorded (second run sign-off record, section 1).

Row 11 is the flow's final report on the routed base outline, with its own extraction. In rows 9 and 10 the worst
setup path is ``rst_n``, which the flow times with the port budget and sign-off by its
maximum delay alone (second full run record, section 2).

Rows 15 and 16 are sign-off's own figures on the ECO stage's databases, the handed-over ones; in rows 13 and 14 the
worst setup path is ``rst_n`` again. Rows 13 to 16 were built on a machine without the earlier runs' results, from
synthesis (third full run record, section 1).

Rows 17 and 18 are sign-off's own figures under the release bars (``signoff run --release``) in the release run, one
``make signoff`` from a clean checkout of commit e60a87c, whose record is commit ad7e06c. Every handed-over database of that run was bit for bit that
of rows 15 and 16 (release 1.0 record, section 2).

Rows 19 and 20 are sign-off's own figures on the trial of the release 1.1 ECO (``signoff/svw_ready.toml`` and
``signoff/svw_strip_ready.toml``), built from databases whose hashes equal the release 1.0 record's. The runs with
``--record`` wrote their rows of runs/signoff.csv. They are not a release run.

Rows 21 and 22 are sign-off's own figures under the release bars on the ECO levels in the first release run of
1.1, one ``make signoff`` from a clean checkout of commit d70e666. Its ECO databases were bit for bit those of rows 19
and 20 (release 1.1 record, section 3). One own step of that run failed (release 1.1 record, section 1).

Rows 23 and 24 are the same figures in the second release run of 1.1, one ``make signoff`` from a clean checkout of
commit c19be9a. Its ECO databases were again bit for bit those of rows 19 and 20 (release 1.1 record, section 3).
Its release hash check failed on a third form of the base outline's global route database (release 1.1 record,
section 2).

Rows 25 and 26 are the same figures in the third release run of 1.1, one ``make signoff`` from a clean checkout of
commit 2b18969, which passed all 24 steps; its record is commit 80f6fa9. Its ECO databases were again bit for bit
those of rows 19 and 20, and all 55 recorded release 1.0 files equalled the release 1.0 record by their bytes (release
1.1 record, sections 1 and 2). Release 1.1 is signed off with this run.

Rows 27 and 28 are sign-off's timing checks alone (``--only timing``) on the release 1.1 databases, rebuilt bit for
bit, with the constraints that time ``scan_en`` and the test-mode ``rst_n``. Their hold column is the worst hold at FF
in any mode, here the shift mode's path into the first synchroniser stage. Rows 29 and 30 are sign-off's own figures
on the synchroniser hold ECO databases, from its runs with ``--record``, which wrote their rows of runs/signoff.csv;
both failed only the reroute goal, set too low (synchroniser hold ECO record, section 5). Rows 31 and 32 are the same
figures under the release bars (``make signoff-level``) on the same databases, with the configurations of commit
e3b44e0. They are not a release run: the release run of 1.2 was stopped after 2 h 44 min, and release 1.2 is not
signed off (synchroniser hold ECO record, section 7). In rows 29 to 32 the hold column is again the worst hold at FF
in any mode.
