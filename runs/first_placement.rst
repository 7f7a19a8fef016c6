.. ============================================================================
.. first_placement.rst  First global placements of the full-size design
.. ============================================================================

==================================================
Run record: first global placements of svw
==================================================

1. Runs
=======

Two runs took the full-size RTL at K = 4 through synthesis, floorplan, scan swap, stitching and global placement with
``make ci-place`` on 8 threads. Timing was read by ``make place-report`` in functional mode at the slow corner with
5% OCV, 25 ps setup uncertainty, ideal clocks and placement parasitics. Run 2 is the RTL of the commit that lands this
record. The layout picture of run 2 is ``runs/svw_place_gp.png``.

2. Run 1: q_ready over its budget
=================================

The tool's report of run 1 (RTL 4854153) read::

    setup WNS -77.3 ps, TNS -0.1 ns at slow; hold WNS -10.1 ps at fast; 72457 cells, 12333 flops, 10756 um2
    q_ready (output)                      463.80  541.12  -77.32 (VIOLATED)

The path started at the priority pointer (``u_query.pointer_reached``) and passed 14 gates of the arbiter before it
reached ``q_ready``, although the ready decode reads only registered state. A trace of the synthesised netlist showed
that synthesis had merged nodes of the decode with nodes of the grant logic, for example an OA21 whose inputs were a
pointer term and the kept-lane flops. A private copy of the kept-lane flops did not stop it. The decode was moved into a
module of its own, ``svw_ready``, which synthesis keeps (``SYNTH_KEEP_MODULES``), so that no logic is shared across it.

3. Run 2: within the placement target
=====================================

The figures before and after the fix are listed below.

========================  ==========  ==========
Figure                    Run 1       Run 2
========================  ==========  ==========
setup WNS (ps)            -77.3       -38.9
setup TNS (ns)            -0.08       -0.90
q_ready slack (ps)        -77.3       +23.9
grant stage slack (ps)    +26.1       +67.1
hold WNS at FF (ps)       -10.1       -23.8
cells                     72,457      72,386
utilization               49.0%       49.0%
placement overflow        0.195       0.195
========================  ==========  ==========

The worst path of run 2 runs from ``m_req_ready`` (480 ps input budget) through the drain handshake to the touch-bank
write row, at -38.9 ps. The input is still unbuffered at this stage (122 ps slew at the pin), so repair after the clock
tree is expected to recover it. The target of -44 ps (5% of the period) is met. Hold is not repaired before the clock
tree and is not judged here.

Not run: clock tree, routing, extraction and the sign-off timing check. The figures rest on the typical-only abstract
models of the twelve macros, so they are estimates.

4. Run 4: after the reset of the one-bit controls
=================================================

The RTL of commit 384c965 (Icarus rewrites and a reset on 26 one-bit result and request flops) was placed again in a
separate build folder with 4 threads. Its report read::

    setup WNS -35.8 ps, TNS -1.8 ns at slow; hold WNS -24.3 ps at fast; 72529 cells, 12333 flops, 10760 um2

The worst endpoints are still the touch-bank write controls behind ``m_req_ready``. Utilization is 49.0%. The layout
picture ``runs/svw_place_gp.png`` is from this run.

The congestion map of run 4 is ``runs/svw_congestion.png``, made by ``make congestion-map`` from a trial global route
of the placed database (``flow/lib/congestion_map.tcl``). Each pixel is one routing cell, with brightness the demand
over capacity on M2 to M7 and white at full use. The macros have no capacity and show white. The lane band runs at
roughly half its capacity, with the densest parts at the west query logic and below the leaf pairs, and no routing
cell outside the macros is full.
