.. ============================================================================
.. integration.rst  Banderole-SVW integration notes
.. ============================================================================

================================
Banderole-SVW integration notes
================================

1. Design
=========

Banderole-SVW is the brick residency walker of the volumetric-rendering GPU, one for each pair of shader
multiprocessors. It takes lane steps from the ray-march sequencer on its west edge, returns their results to the
texture filter on its east edge and exchanges leaf fills and touch rows with the fill fabric on its north edge. It is
a flat ASAP7 hard block of about 81,000 standard cells and twelve SRAM macros, clocked at 1.125 GHz from one clock
pin. The behaviour at the ports is defined in the Banderole-SVW interface specification, and the implementation in the
Banderole-SVW implementation plan.

Two revisions are placed and routed from one frozen scan-inserted netlist. The base outline (level ``svw``) ships in
the current stepping. The strip revision (level ``svw_strip``) is 21.06 um shorter, because the texture filter takes
a full-width strip of the north edge in the next stepping. Both have the top cell ``svw`` and the same ports.

Both levels are signed off in release 1.0 and, with the q_ready reset ECO, in release 1.1. Release 1.2, the current
one, adds the synchroniser hold ECO that sign-off needed once it timed ``scan_en`` and the test-mode ``rst_n``
(section 12). Both of its levels pass every check of the sign-off command under the release bars, but release 1.2 is
not signed off, since no release run of it has been made (section 10). The measured figures in these notes come from a
release run (``make signoff`` from a clean checkout), release 1.0's (the release 1.0 run record) where the ECOs leave
them unchanged and release 1.1's (the release 1.1 run record) in section 11, and, in sections 5 and 12, from release
1.2's sign-off runs under the release bars (Run record: synchroniser hold ECO). Each table says which. Figures read
from the sign-off command's report are its own. The port slacks and clock arrivals of sections 3 and 4 were measured
by runs/tools/integration_figures.tcl on the layout and parasitics that sign-off extracted, with
``constraints/func.sdc`` and one corner loaded a session, as sign-off times it. Section 10 lists what is open.

Release 1.1 changes the acceptance decode of ``q_ready`` by a functional ECO on both released databases, so that no
beat is accepted while the internal reset is asserted. Its release run, of commit 2b18969, passed every step, with
both ECO levels signed off under the release bars (Run record: release 1.1). Section 6 gives the new reset behaviour,
and section 11 the figures that the ECO moves, read on that run. The ECO changes no other cell, pin or clock tree
cell, so every other figure here, read on release 1.0, holds for release 1.1, as section 11 sets out.

2. Outline and pins
===================

2.1 Outlines
------------

The outlines and the macro row of both revisions are given below, as read from the handed-over databases by
runs/tools/outline_figures.tcl. Coordinates are in um from the south-west corner of the die. The core lies 1.08 um
inside the die on every side.

.. run: release run

==========================================  ========================  ========================
Item                                        ``svw``                   ``svw_strip``
==========================================  ========================  ========================
die                                         205.20 x 194.40           205.20 x 173.34
core                                        203.04 x 192.24           203.04 x 171.18
macro row, x                                1.08 to 176.62            1.08 to 176.62
macro row, y                                106.37 to 190.37          85.30 to 169.30
standard cells, taps and fill left out      81,141                    81,855
taps                                        5,751                     5,283
utilization of the core, routed             51.9%                     58.4%
==========================================  ========================  ========================

The macros stand in one row along the north edge. From west to east it holds the level-1 group (four
``fakeram7_128x64`` in two columns of two), the four leaf banks (``fakeram_256x128``, full height of the row) and the
touch group (four ``fakeregfile_128x64`` in two columns of two). Their pins face the channels between them.

2.2 Pin bands
-------------

Each signal pin is a rectangle 0.024 um wide and 0.096 um deep, on the die edge and on a routing track. The bands
are given below as the span of the pin centres. Lanes are ordered from south to north on the west and east edges, with
the scalar ports between lanes 3 and 4 (``q_valid`` at y = 61.69, ``q_ready`` at y = 61.60, ``r_valid`` at
y = 41.05). On the north edge the fill return lies to the west (``m_fill_valid`` at x = 47.63) and the request channel
to the east (``m_req_valid`` at x = 116.80). On the south edge ``clk`` is at x = 103.55, ``rst_n`` at x = 101.63,
``scan_en`` at x = 99.71 and ``test_mode`` at x = 105.47.

.. run: release run

=====  ===================================  =====  =====  =====================================
Edge   Ports                                Pins   Layer  Band (um)
=====  ===================================  =====  =====  =====================================
west   ``q_*``                              803    M4     y from 3.08 to 120.11
east   ``r_*``                              425    M4     y from 2.12 to 79.98
north  ``m_*``                              219    M5     x from 47.63 to 157.60
south  ``clk``, ``rst_n``, ``test_mode``,   20     M5     x from 84.35 to 120.83
       ``scan_en``, ``scan_in``,
       ``scan_out``
=====  ===================================  =====  =====  =====================================

2.3 Differences between the revisions
-------------------------------------

The outlines differ only in height. The west, east and south pins are identical in layer and position. The north
pins keep their layer, order and x position on the lowered edge, 21.06 um further south. The macro row moves south
with the edge by the same amount, and the lane datapath below it is 21 um shorter. The netlist, the ports and the scan
chains are the same, and sign-off proves the strip revision equivalent to the base outline's scan-inserted netlist.
Placement, tree, repair and routing are the strip revision's own, so its cell count, timing and power differ slightly.

The pin comparison (``make compare-pins`` on the two routed databases, ``make compare-pins-lef`` on the two LEFs and
each LEF against the database that it was written from, which it must match exactly) holds both revisions to these
rules. It passed in the release run with 803 west, 425 east, 20 south and 219 north pins.

2.4 Abstract view
-----------------

The LEF is a macro of class BLOCK. Its obstructions cover the whole outline on M1 to M9. The top therefore routes
nothing over the block and reaches the signal pins from outside the edge. The supply pins ``VDD`` and ``VSS`` are the
M9 straps of section 7.

3. Port timing
==============

3.1 Budgets and slack
---------------------

Port delays count from the mean clock arrival at the block's registers, so the neighbour's register is assumed to be
clocked at that mean (section 4). A budget is the time left inside the block, which is the period less the outside
delay and the 25 ps setup uncertainty, divided by 1.05 for OCV. Minimum delays outside are 0 ps, and hold has 8 ps of
uncertainty. Sign-off also holds every register on a port path (1,907 of them) within 44.4 ps of the mean arrival.

The budgets and the worst slack of each port group are given below, in ps, at SS for setup and at FF for hold.

.. run: release run

==================  ========  ======  =============  =============  =============  =============
Ports               Outside   Budget  Setup, SS      Setup, SS      Hold, FF       Hold, FF
                                      ``svw``        ``svw_strip``  ``svw``        ``svw_strip``
==================  ========  ======  =============  =============  =============  =============
``q_*`` inputs      400       442     +26.3          +5.6           +0.9           +3.5
``q_ready``         400       442     +45.6          +48.7          +73.0          +85.0
``r_*``             355       485     +281.9         +289.9         +55.2          +49.3
``m_*`` inputs      480       366     +20.4          +16.2          +8.8           +6.9
``m_*`` outputs     480       366     +108.0         +139.3         +39.8          +46.4
``scan_in``         400       442     +211.1         +214.5         +5.3           +3.2
``scan_out``        400       442     +292.8         +273.9         +42.5          +43.6
``rst_n``           888.8     n/a     +36.3          +30.3          n/a            n/a
==================  ========  ======  =============  =============  =============  =============

In the functional mode ``rst_n`` is bounded by a maximum delay of one period from the pin to the first synchroniser
stage and has no hold check, because it is asynchronous there. ``test_mode`` is constant in each mode and is not
timed, and ``scan_en`` is held at 0 in the functional mode. Both are timed in the shift mode, as section 5 gives. The
worst hold path of the base outline is a query input (``q_pos_x[111]`` into ``u_query.age0_step[689]``, +0.9 ps),
and that is also the block's worst hold slack. Its margin rests on the minimum outside delay of 0 ps, so the
sequencer's query registers must not be clocked earlier than the block's register mean. The worst setup slack of the
strip revision (+0.4 ps) is on an internal path.

3.2 Timing model
----------------

The Liberty views ``svw_slow.lib`` and ``svw_fast.lib`` model the block as one cell ``svw`` in the functional mode.
Each was written by ``write_timing_model`` in a session with only its own corner loaded, because with both loaded the
fast view takes the slow clock-to-output and hides hold at the top. No port has a driving cell in that session,
because the model would count the clock driver's delay into every arc and a data driver's delay into its checks, and
the top times its own drivers again.

The clock insertion and the range of each port group's arcs in the models of the release run are given below, in ps,
as read by runs/tools/model_arcs.py. An output arc is a table over the load, and its first point (2.88 fF) is given.
Input constraints count from the edge at ``clk``, so they include the block's own insertion delay.

.. run: release run

=============================  ===============  ===============  ===============  ===============
Arc                            ``svw`` slow     ``svw`` fast     ``svw_strip``    ``svw_strip``
                                                                 slow             fast
=============================  ===============  ===============  ===============  ===============
clock tree path at ``clk``     214.6 to 399.9   139.3 to 241.6   260.6 to 437.9   159.4 to 268.2
``clk`` to ``q_ready``         711.8 to 738.9   422.2 to 441.8   737.4 to 749.6   423.7 to 440.6
``clk`` to ``r_*``             479.2 to 559.9   274.2 to 315.9   481.2 to 560.8   271.7 to 319.7
``clk`` to ``m_*``             455.5 to 596.3   258.9 to 330.4   471.5 to 579.2   271.8 to 323.3
``clk`` to ``scan_out``        456.1 to 511.1   261.7 to 293.7   462.1 to 532.7   267.4 to 301.6
``q_*`` setup, hold at most    29.1, 304.5      1.5, 180.7       32.8, 303.8      -6.2, 179.4
``m_*`` setup, hold at most    -35.8, 259.3     -3.8, 166.8      -52.2, 260.3     -17.9, 164.2
``scan_in`` setup, hold        -151.1, 287.5    -104.3, 169.4    -153.6, 275.6    -107.6, 173.3
=============================  ===============  ===============  ===============  ===============

The model leaves out the following, and the top must supply or check them itself:

* the paths inside the block, which are closed at the block level,
* the OCV derates (5%, and 10% on the SRAMs) and the clock uncertainty, which ``write_timing_model`` sets aside,
* the slew at the input pins, since setup and hold are single values taken at an ideal input slew,
* the scan shift mode, which is timed from the netlist, the SPEF and ``svw_shift.sdc``,
* power, and the die area (the model's area is the sum of the instances' Liberty areas).

``VDD`` and ``VSS`` appear in the model as input pins without arcs. Paths through the SRAMs rest on their
typical-only views, so the arcs near them are estimates.

4. Clock
========

There is one clock pin, ``clk``. It carries ``core_clk`` (888.8 ps) in the functional mode and ``shift_clk`` (10 ns)
in scan shift, and there is no asynchronous clock. The tree is built of LVT cells (BUFx8 and BUFx12) without a
non-default routing rule. The port registers are fed from points of the tree near their mean arrival, and each SRAM
has its own clock buffer pair on the register tree (Banderole-SVW implementation plan, section 4.1). The top balances
the block as one sink with the insertion delay of its timing model.

The clock figures of the release run are given below. A register or SRAM arrival is taken midway between its early and
late arrival, and an SRAM figure is its clock pin against the register mean (negative is earlier). The mean insertion
delay, skew, port-register skew and slews are the sign-off command's own figures.

.. run: release run

===============================================  ============================  ============================
Figure                                           ``svw``                       ``svw_strip``
===============================================  ============================  ============================
mean register insertion delay, SS / TT / FF      375.8 / 273.7 / 216.4 ps      379.9 / 278.4 / 220.3 ps
register arrivals, SS                            308.7 to 433.0 ps             298.6 to 465.4 ps
register arrivals, FF                            180.0 to 253.2 ps             175.3 to 278.1 ps
clock skew, SS                                   124.3 ps                      166.8 ps
port-register skew, SS / FF (at most 44.4 ps)    42.5 / 24.0 ps                40.6 / 29.2 ps
level-1 SRAMs against the mean, SS / FF          -118.2 to -29.4 /             -43.5 to -31.1 /
                                                 -60.3 to -17.9 ps             -22.1 to -4.6 ps
leaf SRAMs against the mean, SS / FF             -51.9 to +12.5 /              -48.4 to -24.8 /
                                                 -18.3 to +26.1 ps             -24.6 to -1.3 ps
touch SRAMs against the mean, SS / FF            -53.6 to -12.6 /              -55.6 to -29.4 /
                                                 -20.8 to +18.4 ps             -25.8 to -4.1 ps
register clock-pin slew, TT (at most 60 ps)      50.1 ps                       45.3 ps
SRAM clock buffer input slew, SS (at most 200)   199.9 ps                      198.6 ps
===============================================  ============================  ============================

The plan clocks the SRAMs about 40 ps ahead of the registers that drive them, to meet the macros' hold by skew. In the
release run most SRAMs are ahead by 12 to 118 ps at SS, and one leaf bank (``u_leaf.u_leaf_bank3``) of the base
outline is 12.5 ps behind the mean. Hold at the macro pins is met in both levels, with the help of hold buffers
(section 10).

5. Scan and test
================

All 12,429 flops are scan flops (SDFH) on eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Each flop inverts,
and a chain of odd length delivers the inverse of its input. The clock gates are ICG cells whose SE pin is driven by
``scan_en``, which lets the gated registers shift. The chains and the test pins are given below.

.. run: release run of 1.0 (chains), release-bar sign-off of 1.2 at e3b44e0 (shift slack)

==========================  ===================================================================
Item                        Value
==========================  ===================================================================
chains 0 to 4               1,554 flops each, output equal to the input pattern
chains 5 to 7               1,553 flops each, output the inverse of the input pattern
shift clock                 ``shift_clk`` on ``clk``, 10 ns (100 MHz), 15.54 us for a full load
functional mode             ``scan_en`` = 0, ``test_mode`` = 0
shift                       ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` held high
capture in test mode        ``scan_en`` = 0, ``test_mode`` = 1
shift port delays           4.0 ns in and out on every pin
shift slack, SS / FF        setup +1.67 ns (``svw``) and +1.72 ns (``svw_strip``), ``rst_n`` to
                            ``q_ready``; hold +0.2 ps and +2.7 ps (release 1.2); section 12
                            gives the ``scan_en`` and test-mode ``rst_n`` paths
==========================  ===================================================================

The chain lengths were measured by the scan shift simulation (``make scan-shift``) of each level's handed-over
netlist, which shifts a pattern through every chain and compares every bit. ``test_mode`` bypasses the reset
synchroniser, so in test ``rst_n`` resets the control state directly. The shift mode times the shift and the capture
cycles at the shift clock, with ``scan_en`` and ``rst_n`` as inputs of 4.0 ns maximum and 0 minimum outside delay.
Capture at the core clock is not constrained, and no ATPG patterns are delivered.

6. Reset
========

``rst_n`` is active low, asynchronous at the pin and shared with the neighbours. It passes a two-flop synchroniser
whose output resets the control state synchronously. A reset drops every beat, fill, request and drain in progress,
and no beat accepted before it returns a result after it. A transfer on any port in a cycle in which ``rst_n`` is low
is void, and the fill fabric clears its own end of the memory port while ``rst_n`` is low (Banderole-SVW interface
specification, section 10).

The sequence around a reset is given below, in cycles of ``clk``.

=======================================  =======================================================
Step                                     Cycles
=======================================  =======================================================
``rst_n`` low                            at least 8
every output quiet                       at most 4 after ``rst_n`` falls
synchroniser releases                    2 or 3 after ``rst_n`` rises
touch sweep, ``q_ready`` low             128 after the release
``q_ready`` rises                        when the sweep ends
``m_fill_credit``                        4 one-cycle pulses in consecutive cycles after the sweep
=======================================  =======================================================

In release 1.1 ``q_ready`` is low at every edge at which the internal reset is asserted, from the third edge after
``rst_n`` falls (the fourth if the first synchroniser stage misses the fall) through the sweep. A beat presented at
the first or second edge can still be taken, and is void. A beat held with ``q_valid`` high through the reset is
accepted at the first edge at which ``q_ready`` rises, 130 edges after the first stage samples ``rst_n`` high. In
test mode with ``scan_en`` low, ``q_ready`` follows ``rst_n`` in the same cycle through the synchroniser bypass, so
the top must time ``rst_n`` to ``q_ready`` in that mode. The functional timing model has no such arc, because
``test_mode`` is 0 there. Release 1.0 could leave ``q_ready`` high at the first edge at which the internal reset
acts (section 10).

The fabric must count ``m_fill_credit`` pulses from the 128th cycle after ``rst_n`` rises at the latest, or the
first pulses are lost. It holds ``m_fill_valid`` low until the first pulse. Datapath registers are not reset, and the
four-state simulation (``make four-state``) shows no control output unknown after a reset of 8 cycles.

7. Power
========

7.1 Grid
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 0.7 V. Its grid is given below. Each M9 strap drops one via
column to every rail it crosses.

=======  ==========================================  ========  ===================================
Layer    Use                                         Width     Pitch of each supply
=======  ==========================================  ========  ===================================
M1, M2   rails on the standard-cell rows             0.018 um  one row (0.27 um)
M5       macro grid over the SRAMs' M4 supply pins   0.12 um   2.4 um
M8       macro grid, joining M5 to M9                1.2 um    5.4 um
M9       vertical straps over the whole core         0.8 um    4.8 um, VDD and VSS 2.4 um apart
=======  ==========================================  ========  ===================================

The M9 straps are the block's supply pins (42 for ``VDD``, 43 for ``VSS``). The GPU's grid must feed each strap every
30 um along it. Sign-off takes the feed points at y = 16.08 to 166.08 um in steps of 30 um, six on each strap
(252 for ``VDD`` and 258 for ``VSS``), in both revisions.

7.2 Drop and power
------------------

The static drop and the power of the release run at the sustained workload run of the testbench (TT, ``clk`` at
888 ps) are given below, as the sign-off command reported them. The macros' share comes from their typical-only
Liberty views and the specification's per-macro estimates, so every figure in the table is an estimate. The drop
assumes ideal supplies at the feed points, and the drop of the GPU's grid up to them adds to it.

.. run: release run

==================================  ======================  ======================
Figure                              ``svw``                 ``svw_strip``
==================================  ======================  ======================
static drop, ``VDD`` (at most 3%)   2.16% (15.1 mV)         2.20% (15.4 mV)
static drop, ``VSS`` (at most 3%)   2.04% (14.3 mV)         1.29% (9.1 mV)
power, total                        112.9 mW                112.1 mW
SRAMs                               72.5 mW                 72.5 mW
clock tree                          11.8 mW                 10.8 mW
flops                               16.5 mW                 16.3 mW
logic                               12.1 mW                 12.6 mW
leakage, within the above           1.7 mW                  1.7 mW
current on each supply              161 mA                  160 mA
==================================  ======================  ======================

The worst ``VDD`` drop of both revisions lies at an SRAM clock buffer (``macro_clock_buffer_9``) in the touch group's
channel.

8. Vt mix
=========

The flops and the clock tree are LVT, and SLVT is used only where timing repair needed it. The cells of each
threshold voltage in the handed-over netlists are given below, with taps, fill and macros left out, as counted by
``make check-targets``.

.. run: release run

=========  ===============  =======  ===============  =======
Vt         ``svw``          Share    ``svw_strip``    Share
=========  ===============  =======  ===============  =======
LVT        76,258           94.0%    76,967           94.0%
SLVT       4,883            6.0%     4,888            6.0%
RVT        0                0%       0                0%
=========  ===============  =======  ===============  =======

The specification's limit is 28% SLVT.

9. Hand-off files
=================

``make handoff-all`` writes the views of both levels from the database that is handed over (the ECO stage's result,
``FINAL`` in the Makefile), into ``build/svw/handoff`` and ``build/svw_strip/handoff``. ``make handoff LEVEL=svw_strip``
writes one level. The files of each folder are given below. The GDS, the netlist and the SPEF are copies of the ECO
stage's results.

=================  ========================================================================================
File               Made by
=================  ========================================================================================
``svw.gds``        the ECO stage (``make eco``), which merges the cell layouts into the routed design with KLayout
``svw.v``          the ECO stage (``write_verilog``), without supply pins
``svw.spef``       the ECO stage's report (``extract_parasitics`` with the platform's extraction rules)
``svw.lef``        ``write_abstract_lef -bloat_occupied_layers`` in flow/lib/handoff.tcl
``svw_slow.lib``   ``write_timing_model`` in flow/lib/handoff.tcl, slow corner (SS, 0.63 V, 100 C) alone
``svw_fast.lib``   ``write_timing_model`` in flow/lib/handoff.tcl, fast corner (FF, 0.77 V, 0 C) alone
``svw_func.sdc``   ``write_sdc`` in flow/lib/handoff_sdc.tcl after ``constraints/func.sdc``
``svw_shift.sdc``  ``write_sdc`` in flow/lib/handoff_sdc.tcl after ``constraints/shift.sdc``
``logs/``          the log of each of these sessions
=================  ========================================================================================

The platform's extraction rules hold one process corner, and one SPEF serves the slow, typical and fast corners.
Sign-off extracts its own parasitics for each corner. The SDC files are resolved against the layout and time the
netlist with the SPEF. Their port delays name the register whose clock arrival is nearest the mean at both corners,
and they need no helper script.

The platform's SRAM models have no layout. The twelve macros are therefore empty cells in the GDS, under their master
names (``fakeram7_128x64``, ``fakeram_256x128``, ``fakeregfile_128x64``). Their layouts must be merged at the chip
level.

10. Open items and waivers
==========================

Both levels pass every check of the sign-off command. The items below are met with little margin, missed against the
plan (not against a limit), or known weaknesses, each with its figure from the release run. None is changed in
release 1.0, because each would move the released databases.

.. run: release run

=============  ===========================================================  =====================================
Level          Item                                                         Figure
=============  ===========================================================  =====================================
both           clock skew at SS (no limit, but it drives the hold cells)    124.3 ps and 166.8 ps
both           hold cells, against the plan's 2,000                         4,413 and 4,650
both           SRAM clock offsets against the plan's 40 ps ahead            2 to 83 ps and 22 to 55 ps ahead in
                                                                            the flow's estimate at the tree step,
                                                                            12.5 ps behind to 118.2 ps ahead and
                                                                            24.8 to 55.6 ps ahead on the routed
                                                                            layout at SS (section 4)
both           SRAM clock buffer input, a clock net at the data-slew limit  199.9 ps and 198.6 ps against 200
both           port-register skew                                           42.5 ps and 40.6 ps against 44.4
both           fanout                                                       32 against 32
``svw``        hold at FF                                                   +0.9 ps
``svw_strip``  setup at SS                                                  +0.4 ps
both           ``constraints/shift.sdc`` loads the ``m_*`` outputs with     4 fF against 10 fF, as the interface
               less than ``constraints/func.sdc``                           specification's section 3.2 gives the
                                                                            shift mode
``svw``        hold at FF after the release 1.1 ECO                         +0.2 ps (section 11)
both           ``q_ready`` during reset entry, release 1.0 only             high for about one cycle, closed by
                                                                            the release 1.1 ECO
both           one surviving mutant (reset value of ``recent_valid``)       29 of 30 caught
both           release 1.2's release run (one clean ``make signoff``)       not made; both levels pass under the
                                                                            release bars on one build
both           the functional ``rst_n`` bound through the release 1.2 ECO   +16.0 ps and +7.0 ps at SS (section 12)
both           the ECO's test-mode leg, not proved (equivalence holds       by construction only
               ``test_mode`` at 0)
=============  ===========================================================  =====================================

In release 1.0 ``q_ready`` can be high for about one cycle after ``rst_n`` falls, while the internal reset is
already asserted. The interface specification makes a transfer in that cycle void, and the integrator must not rely
on it. Release 1.1 removes the case. The surviving
mutant is proved equivalent at the leaf outputs by ``make formal-mutant``, with the SRAM read data treated as free
and equal in both copies, and sign-off still counts it as a survivor. The README lists the flow's own open items.

Sign-off reports what its checks leave out, and the top must cover these itself. The kit's DRC deck ran on 84 of the
base outline's 420 windows and 76 of the strip revision's 378. ASAP7 has no LVS deck, so the layout's metal and vias
were traced to the cells' pins and no device was extracted. The SRAMs have no layout and were taken as their LEF pins.
Equivalence was proved with ``scan_en`` and ``test_mode`` at 0.

The waivers and exceptions of both levels are given below, each with its reason.

==========================================  ======================================================================
Waiver or exception                         Reason
==========================================  ======================================================================
``m_fill_data[127:96]`` unread              the fabric supplies bits 95 to 0 of the leaf word, and the block
                                            writes the tag into the upper bits itself (Banderole-SVW interface
                                            specification, section 5.3)
``rst_n``, maximum delay of one period      the pin is asynchronous, so the path to the first synchroniser stage
and no hold check, in the functional mode   is bounded to a known cycle and has no hold relation to the clock
``scan_in``, ``scan_out`` added at layout   the chains are stitched after placement, and in the RTL
                                            ``scan_out`` is tied low
SRAM timing derated by 10%                  the platform's SRAM views are typical only, so every path through a
                                            macro is an estimate
==========================================  ======================================================================

11. Release 1.1 ECO
===================

The ECO adds one ``AND2x4_ASAP7_75t_SL`` (``eco_ready_reset_gate``) beside the ready decode in each level, in the
site of one decap fill cell, and taps the active-low internal reset from the nearest net of its buffer tree. No other
cell is added, moved, resized or removed, the clock tree's cells are unchanged, and five nets are rerouted in each
level, one of them a gated clock net of a slot stage in the base outline. Ports, pins and outline are those of release
1.0, so the LEF views are unchanged in pins and size.

The port and path figures that the ECO moves are given below, in ps, from sign-off's runs on the ECO databases in the
release run of 1.1 (commit 2b18969), read by runs/tools/integration_figures.tcl; they equal the trial's (Run record:
q_ready reset ECO), whose databases were the same bit for bit. The other port groups of section 3.1 are unchanged.

.. run: release 1.1, release run of 2b18969

=========================================  ==========  ==========  =============  =============
Path                                       ``svw``     ``svw``     ``svw_strip``  ``svw_strip``
                                           1.0         1.1         1.0            1.1
=========================================  ==========  ==========  =============  =============
``q_ready`` setup at SS                    +45.6       +48.5       +48.7          +34.6
``q_ready`` hold at FF                     +73.0       +76.6       +85.0          +93.8
reset term to ``q_ready``, setup at SS     none        +92.1       none           +188.5
reset term to ``q_ready``, hold at FF      none        +168.0      none           +123.6
=========================================  ==========  ==========  =============  =============

The second synchroniser stage now starts a path to ``q_ready``, so it counts among the port registers, from whose
clock arrivals the outside delays are counted. In the base outline that reference moved earlier, by about 2 ps at SS
and 0.5 ps at FF, and every other port group moved with it, as the table below gives. The strip revision's other port
groups are unchanged.

.. run: release 1.1, release run of 2b18969

==================  =============  =============  =============  =============
Ports               Setup, SS      Setup, SS      Hold, FF       Hold, FF
``svw``             1.0            1.1            1.0            1.1
==================  =============  =============  =============  =============
``q_*`` inputs      +26.3          +28.4          +0.9           +0.2
``r_*``             +281.9         +280.1         +55.2          +55.7
``m_*`` inputs      +20.4          +22.3          +8.8           +8.3
``m_*`` outputs     +108.0         +106.2         +39.8          +40.4
``scan_in``         +211.1         +212.9         +5.3           +4.1
``scan_out``        +292.8         +290.9         +42.5          +43.0
``rst_n``           +36.3          +38.2          n/a            n/a
==================  =============  =============  =============  =============

The timing-model arcs that changed are given below, in ps, as runs/tools/model_arcs.py read them from the hand-off
views that ``make handoff-ready`` wrote from the ECO databases in the release run of 1.1 (the trial's views
were the same). Every other arc of section 3.2 is unchanged in the strip revision. In the base outline the ``q_*``
input setup at fast moved from 1.5 to 1.1 ps and the ``scan_in`` setup and hold at slow from -151.1 and 287.5 to
-151.4 and 288.7 ps, after the reroute of the slot stage's clock net.

.. run: release 1.1, release run of 2b18969

=============================  ===============  ===============  ===============  ===============
Arc                            ``svw`` slow     ``svw`` fast     ``svw_strip``    ``svw_strip``
                                                                 slow             fast
=============================  ===============  ===============  ===============  ===============
``clk`` to ``q_ready``, 1.0    711.8 to 738.9   422.2 to 441.8   737.4 to 749.6   423.7 to 440.6
``clk`` to ``q_ready``, 1.1    715.8 to 734.4   426.0 to 442.9   754.6 to 762.9   433.6 to 449.3
=============================  ===============  ===============  ===============  ===============


12. Release 1.2 ECO
===================

The ECO adds one ``AO21x1_ASAP7_75t_L`` (``eco_sync_leg_gate``), one ``AND2x2_ASAP7_75t_L``
(``eco_sync_leg_enable``) and one ``HB4xp67_ASAP7_75t_L`` (``eco_sync_leg_delay``) beside the first reset
synchroniser stage in each level, in sites of fill cells. The AO21 drives the stage's data pin with ``rst_n`` directly
while ``test_mode`` is low, and with ``rst_n`` ANDed with ``test_mode`` and delayed while it is high, so the logic is
unchanged. No other cell is added, moved, resized or removed, the clock tree's cells are unchanged, and three and six
nets are rerouted besides the three new ones. Ports, pins and outline are those of release 1.0.

The test-mode paths from ``scan_en`` and ``rst_n`` of both levels are given below, in ps, in the shift mode, read by
runs/tools/integration_figures.tcl on the layout and parasitics of sign-off's release-bar run of each release 1.2
level at commit e3b44e0 (Run record: synchroniser hold ECO, section 5). Each is the worst path from the pin.

.. run: release 1.2, release-bar sign-off at e3b44e0

==================================  ==========  ==========  ================  ================
Path                                ``svw`` SS  ``svw`` FF  ``svw_strip`` SS  ``svw_strip`` FF
==================================  ==========  ==========  ================  ================
``scan_en``, setup                  +5314.6     +5593.9     +5280.5           +5565.4
``scan_en``, hold                   +173.2      +94.6       +129.2            +65.4
``rst_n``, setup (``q_ready``)      +1665.2     +1797.2     +1717.1           +1818.8
``rst_n``, hold (first stage)       +71.2       +30.9       +73.7             +38.1
==================================  ==========  ==========  ================  ================

The functional bound of ``rst_n`` (one period from the pin to the first synchroniser stage, counting the 400 ps outside
delay from the register mean) now passes through the AO21. At SS it is +16.0 ps in the base outline and +7.0 ps in the
strip revision, against +38.2 and +30.3 ps in release 1.1. The reset term's paths to ``q_ready`` (section 11) moved
by up to 0.5 ps, which was not traced to a net: setup at SS +91.9 and +188.0 ps (+92.1 and +188.5 in release 1.1),
hold at FF +168.1 and +123.6 ps (+168.0 and +123.6). Every other port group of sections 3.1 and 11 is unchanged.

The Liberty views model the functional mode only, so they hold no arc from ``scan_en``, ``test_mode`` or the
test-mode ``rst_n``. The top times those from the netlist, the SPEF and ``svw_shift.sdc``. Read by
runs/tools/model_arcs.py on the views that ``make handoff-sync`` wrote from the release 1.2 databases, in the build of
the sign-off runs, the strip revision's arcs are those of release 1.1 (sections 3.2 and 11). In the base outline three
input hold values moved: ``q_*`` hold at most 304.6 ps (slow) and 180.8 ps (fast), and ``scan_in`` hold at most
170.2 ps (fast), against 304.5, 180.7 and 169.4 ps; every other arc is that of release 1.1.
