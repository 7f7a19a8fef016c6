.. ============================================================================
.. eco_ready.rst  q_ready reset ECO on the release 1.0 databases
.. ============================================================================

==================================
Run record: q_ready reset ECO
==================================

1. Change
=========

Release 1.0 left ``q_ready`` high at the first edge at which the internal reset acts, because the touch sweep flag
that holds it low is set only at that edge. Release 1.1 ANDs the ready decode with the active-low internal reset
(eco/rtl.patch), so no beat is accepted by logic in reset (Banderole-SVW interface specification, section 10). rtl/
and tb/ stay as release 1.0 froze them. make applies eco/rtl.patch, eco/tb.patch and eco/design.patch to a copy under
build/patched, and flow/lib/eco_ready.tcl makes the same change on each level's handed-over 1.0 database.

This record is the trial of the ECO, run in a checkout whose build folder held the third full run's databases. Every
stage database of both levels there matched runs/release_1_0.sha1 (``make release-hashes``, 55 files, the global
route databases in their second recorded form), so the ECO started from the released layouts. The release run of
1.1, one clean ``make signoff``, was not run here.

2. Test
=======

The new bench run reset_ready resets the block four times in the functional mode and four times in test mode, with
``rst_n`` falling in each cycle of a beat's grant window while ``q_valid`` stays high, under eight-lane and four-lane
traffic. It checks ``q_ready`` low at every edge of the specification's reset phases (544 edges in each mode) and the
acceptance and result of the waiting beat at the first edge at which ``q_ready`` may rise. On the release 1.0 RTL it
fails (``make bench-ready-v10``):

.. code-block:: text

   ERROR q_ready 1 at edge 487, edge 3 of the reset (rst_n 0 test_mode 0), low expected at edges 487 to 622
   ERROR q_ready 1 at edge 768, edge 3 of the reset (rst_n 0 test_mode 0), low expected at edges 768 to 903
   ERROR q_ready 1 at edge 1010, edge 3 of the reset (rst_n 0 test_mode 0), low expected at edges 1010 to 1145
   ERROR q_ready 1 at edge 1560, edge 1 of the reset (rst_n 0 test_mode 1), low expected at edges 1560 to 1695
   ERROR q_ready 1 at edge 1839, edge 1 of the reset (rst_n 0 test_mode 1), low expected at edges 1839 to 1974
   ERROR q_ready 1 at edge 2079, edge 1 of the reset (rst_n 0 test_mode 1), low expected at edges 2079 to 2214
   BENCH FAIL 6 errors

The first reset of each mode passes on 1.0, because the pending lane count already holds ``q_ready`` low at that
edge. On the patched copy all twelve runs pass (``make bench-ready``), and reset_ready prints
``q_ready checked low at 544 edges`` in each mode. The patched bench leaves ``q_ready`` out of the check that outputs
change only at clock edges in a test-mode cycle in which ``rst_n`` changes, since the specification now gives it a
combinational path from ``rst_n`` there. Unchanged, that check failed reset_random on the patched RTL at its test-mode
reset. The four-state run passes on the copy, and fails with the reset held off (``make four-state-ready``,
``four-state-ready-bad``).

A first form of the test had the test-mode half as a run of its own. Sign-off allows at most 12 bench runs and
failed ``design`` with 13, so the two halves became one run.

3. ECO
======

eco_ready.tcl walks back from the ``q_ready`` pin through its buffers to the decode's last gate, and finds the
active-low reset as the output of the AOI21 bypass gate on the second synchroniser stage. It taps the net of that
gate's buffer tree with a pin nearest the decode gate and at most 24 loads, places one AND2x4 in a run of fill cells
of exactly its width beside the decode gate, and moves the decode gate's output to the AND2's input. The AND2 then
drives the old decode net, so the port and the internal acceptance term both read it. The script's own lines are
given below.

.. code-block:: text

   svw:       decode gate u_query.u_ready/_110_ (AND4x2_ASAP7_75t_SL) at 57.942 34.695 um, net net1107 with 2 loads
              reset tap net10828, 3 loads, a pin 9.3 um from the decode gate
              fill removed: FILLER_129_1052 (DECAPx4_ASAP7_75t_L)
              new cell eco_ready_reset_gate (AND2x4_ASAP7_75t_SL) at 58.158 36.045 um
              5 nets to reroute: net1107 net10828 eco_ready_decode {clknet_3_2_0_g_slot\[1\].g_stage\[3\].gated_clock} net16646
   svw_strip: decode gate u_query.u_ready\/_110_ (AND4x2_ASAP7_75t_SL) at 56.106 36.315 um, net net2534 with 1 loads
              reset tap net14367, 8 loads, a pin 3.0 um from the decode gate
              fill removed: FILLER_133_1002 (DECAPx4_ASAP7_75t_L)
              new cell eco_ready_reset_gate (AND2x4_ASAP7_75t_SL) at 55.458 37.125 um
              6 nets to reroute: net2534 net14367 eco_ready_decode _006744_ {u_query.u_ready\/_024_} {u_query.u_ready\/_042_}

The nets beyond the three of the change are those whose M1 or M2 wires crossed the new cell's site. In the base
outline one of them is a gated clock net of a slot stage. Its tree cells and sinks did not change, but its wire was
routed again. The detailed route over the whole block left 52 and 9 violations after its first pass and none after
the second, in both levels, with no antenna violation and no retry round. The ECO stage took about 16 minutes per
level and the final report and GDS about 6 more, with the two levels side by side at 8 threads each.

Sign-off's [frozen] check gives the ECO's figures below, against the start databases of release 1.0. Fill cells do
not count as start cells, so the decap that gave up its site is not a removed cell.

==================  ========  ============
Figure              ``svw``   ``svw_strip``
==================  ========  ============
cells added         1         1
cells removed       0         0
cells moved         0         0
cells resized       0         0
nets rerouted       5         5
==================  ========  ============

4. Timing before and after
==========================

The table below gives the slack of the ``q_ready`` output, of the new path through the reset term, and the level's
worst setup and hold in the functional mode. Release 1.0 figures are from its release run, the ECO figures from
sign-off's run on the trial ECO databases, read with runs/tools/integration_figures.tcl (one corner a session) and
from sign-off's report. Slacks are in ps.

=========================================  ============  ============  ============  ============
Path                                       ``svw`` 1.0   ``svw`` ECO   strip 1.0     strip ECO
=========================================  ============  ============  ============  ============
``q_ready`` setup at SS                    +45.6         +48.5         +48.7         +34.6
``q_ready`` hold at FF                     +73.0         +76.6         +85.0         +93.8
reset term to ``q_ready``, setup at SS     none          +92.1         none          +188.5
reset term to ``q_ready``, hold at FF      none          +168.0        none          +123.6
worst setup, SS                            +3.9          +3.9          +0.4          +0.4
worst hold, FF                             +0.9          +0.2          +2.7          +2.7
port-register skew at SS                   42.5          42.4          40.6          40.6
=========================================  ============  ============  ============  ============

In the base outline the AND4 decode gate had driven the 55 um net to the port buffer. The AND2x4 now drives it, so
``q_ready`` gained 2.9 ps there. In the strip revision the decode gate drove one buffer next to it, so the AND2 is a
stage more on the path, and ``q_ready`` lost 14.1 ps. The worst hold path of the base outline is the input
``q_pos_x[111]`` to ``u_query.age0_step[689]``. Its launch, the mean clock arrival of the port registers, moved from
202.4 to 201.9 ps at FF, because the second synchroniser stage now starts a path to ``q_ready`` and joins the port
registers, and its capture moved from 234.4 to 234.5 ps. Hold slack there fell from +0.9 to +0.2 ps. It still
passes, and the thinner margin is listed in the README.

5. Sign-off
===========

Sign-off ran on both ECO levels (signoff/svw_ready.toml and signoff/svw_strip_ready.toml) with the design
description, testbench and resynthesised netlist of the patched copy. The first runs failed ``design`` (13 bench runs,
at most 12 allowed), ``frozen`` (the configuration listed the decap's name under ``except``, which matched no
change) and ``record`` (no row yet), and passed the 27 other checks. The two test-mode halves then became one run,
the ``except`` entry went, and the goals were set from the change. Each level was then run with ``--record``, which
wrote its rows of runs/signoff.csv, and then with ``--release`` (``make signoff-level``), which judged the record
check against them.

================================  ==============================  ==============================
Run                               ``svw_ready``                   ``svw_strip_ready``
================================  ==============================  ==============================
first run                         FAIL: design, frozen, record    FAIL: design, frozen, record
``--record``                      SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
``--release``                     SIGNOFF PASS, 30 checks         SIGNOFF PASS, 30 checks
================================  ==============================  ==============================

The checks that were not applicable are antenna (the kit has no antenna rules), rebuilt, levels and faults. Among
the passing ones are ``equiv`` against the resynthesised patched RTL (with ``scan_en`` and ``test_mode`` at 0),
``gatesim`` (every bench run on the resynthesised and the final netlist), ``frozen`` (ports, clock tree, placement,
pins, pin order and outline of the release 1.0 database), ``goals``, ``slack``, ``clocks`` (port skew 42.4 and
40.6 ps against 44.4), ``drc`` (0 on the sampled windows) and ``lvs``. Mutants: 29 of 30 caught, 20 of 20 in control
logic, and the survivor is the leaf unit's ``recent_valid`` reset value, as in release 1.0. Coverage: 798 of 798
lines and 159 of 159 branches.

The project's own scripts ran on the trial ECO databases and the patched copy, one ``make`` each, and passed:
``scan-shift-ready`` for both levels and ``scan-shift-ready-bad``, ``check-targets-ready`` for both levels,
``compare-pins-ready`` (the two ECO databases), ``handoff-ready`` and ``compare-pins-lef-ready`` (the two ECO LEFs
and each against its database), ``four-state-ready`` and ``four-state-ready-bad``, ``bench-ready-v10``,
``release-hashes`` and ``release-hashes-bad``. ``formal-mutant`` reads rtl/svw_leaf.sv, which the patch leaves
unchanged, and was not run again here.

6. Not run
==========

The clean ``make signoff`` of release 1.1 from a fresh clone, which rebuilds release 1.0 and applies the ECO in the
same run, was not run in this record. The ECO stage was tried only in this checkout, on databases equal to the
release's.
