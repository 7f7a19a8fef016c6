.. ============================================================================
.. plan.rst  Banderole-SVW implementation plan
.. ============================================================================

=================================
Banderole-SVW implementation plan
=================================

1. Design
=========

Banderole-SVW is a flat ASAP7 block with twelve SRAM macros, clocked at 1.125 GHz. Synthesis maps it to 73,003 standard
cells, and the base outline holds 81,141 placed cells once taps, the clock tree and repair are added (Run record: third
full run of both levels, section 6). Each beat on the west edge carries up to eight lane steps from the ray-march
sequencer. The block resolves up to K = 4 lane steps a cycle against the root masks, the level-1 table and the leaf
cache, and returns every beat whole on the east edge a fixed L = 12 cycles after acceptance. Leaf fills and touch rows
use the memory port on the north edge. Ports, encodings and ordering are defined in the Banderole-SVW interface
specification, which takes precedence over this plan where the two differ.

One frozen scan-inserted netlist is placed and routed in two outlines. The base outline (level ``svw``, 49%
utilization) ships in the current stepping. The strip revision (level ``svw_strip``, 55% utilization) cedes a
full-width strip of the north edge to the texture filter. It is placed and routed afresh from the same netlist, and its
result is proved equivalent to it.

1.1 Units
---------

Every unit is one module in its own file. The units and their contents are listed below.

===================  ======  ==================================================================================
Module               Copies  Contents
===================  ======  ==================================================================================
``svw``              1       top level, unit instances, five slot stages and the root bit registers
``svw_pkg``          1       package with the parameters and the address field functions
``svw_query``        1       issue window of three beats, pair terms, parallel arbiter, priority pointer,
                             expiry, issue crossbar onto K slots, bank rows and enables
``svw_ready``        1       decode of ``q_ready`` from registered state and the internal reset
``svw_config``       1       execute register and opcode decode of configuration packets, level-1 write
                             merged onto the bank port
``svw_root``         1       root masks of eight volumes (512 flops) and the root bit of each slot
``svw_l1``           1       level-1 macro input registers and writes, child bit select and register of each slot
``svw_leaf``         1       leaf macro input registers, 1,024 valid and 1,024 fresh flops, fill writes,
                             invalidate, bank output registers, fresh clear of a hit
``svw_lane``         K       bank word select, tag compare, classification, masked popcount, brick address
``svw_skip``         K       boundary offset and magnitude per axis, three carry-save multiplies, ceiling,
                             saturation and minimum
``svw_result``       1       class delay to the skip output, alignment register, expired lanes, result
                             register, pipeline-empty flag
``svw_fill``         1       misses by leaf bank, pending-fill table (8 entries) with its request pick, fill
                             buffer (4 slots) and credits, stale marking, drops, fresh wait
``svw_touch``        1       four touch banks, touch sets, clear after reset, drain
``svw_mport``        1       request channel arbitration and the ``m_req_*`` registers
``svw_l1_ram``       4       wrapper of one level-1 macro
``svw_leaf_ram``     4       wrapper of one leaf macro
``svw_touch_ram``    4       wrapper of one touch macro
``svw_clock_gate``   114     wrapper of the ICG cell, one for each gated register group
``svw_reset_sync``   1       two-flop reset synchroniser with the test-mode bypass
===================  ======  ==================================================================================

The ready decode is a module of its own, which synthesis keeps, because logic shared with the arbiter had put
``q_ready`` 77 ps over its budget.

Clock gates serve the register groups that load under a valid or an enable. These are the issue-window payload, the
slot stages, the lane, skip and result stage registers, the level-1 and leaf write data, the bank output registers,
the pending-fill entries, the fill-buffer slots, the memory-port request register and the root mask of each volume.
A root mask's gate also opens during reset, which clears the mask. Valid bits, counters, pointers and the other
control flops are on the ungated clock.

2. Pipeline
===========

2.1 Throughput and latency
--------------------------

A beat is captured into the issue window at its accepting edge. The window holds up to two beats besides the one being
captured, and each beat's lanes can be granted in the W = 2 cycles that follow. ``q_ready`` is formed by a few gates
from registered state and the internal reset in ``svw_ready``, and never from the grant vector or a functional input.
It is high in a cycle
when the pending lane count P, taken after the grants of the edge that began the cycle and including a beat accepted at
that edge, satisfies P <= (W + 1) x K - 8 = 4. Full conflict-free beats of eight lanes are then accepted one in every
two cycles, which is exactly K lane steps a cycle with no lane expiring. ``q_ready`` is also low at every edge at which
the internal reset is asserted and until the touch sweep ends, during a drain, and while a fill that may write has waited four cycles for a leaf
bank (Banderole-SVW interface specification, section 4.1).

At K = 4 the limit is below the eight lanes of one beat, so a single beat can pass it alone. Two registered terms
cover this: one for a beat captured with more than four active lanes, and one for the older beat when more than four
of its lanes are still pending after a grant cycle with conflicts.

Trial synthesis set K = 4, within the accepted 4 to 8, so W = 2 and L = 12 (Run record: trial synthesis and choice of
K, section 3). W follows from K so that full conflict-free beats sustain K. The values for every accepted K are given
in the table below.

======  ======  ==================
K       W       L = W + 10
======  ======  ==================
4       2       12
5       3       13
6       2       12
7       2       12
8       2       12
======  ======  ==================

The specification's latency limit is 14 cycles, so up to two stages can still be added where placed timing needs
them. Such a stage changes L, which the sequencer schedules on, so it is a change of the interface specification.

2.2 Stage plan
--------------

Cycles are counted from the accepting edge (edge 0), and edge e ends cycle e. A lane is granted in cycle g, where g is
1 or 2. The work of each cycle and the register loaded at its end are given below for K = 4 and W = 2.

==========  ====================  ======================================================  ========================
Cycle       Units                 Work                                                    Register at the end
==========  ====================  ======================================================  ========================
0           ``svw_query``         port capture, same-node and same-bank terms against     issue window
                                  the held lanes
g           ``svw_query``,        grant, expiry, execution of a configuration beat        grant and execute
            ``svw_config``                                                                registers
g+1         ``svw_query``,        issue crossbar onto K slots, bank rows and enables,     macro input and slot
            ``svw_fill``          choice of a waiting fill for a leaf bank that the       registers
                                  group leaves free, stale marking by an invalidate
g+2         ``svw_l1``,           macro access, leaf valid flops read, root bit read      macros, valid and fresh
            ``svw_leaf``,         from the slot register, fill write and invalidate       flops, root bit register
            ``svw_root``          clear (the clear wins)
g+3         ``svw_l1``,           macro clock-to-output and the wire to the channels,     leaf bank output
            ``svw_leaf``          child bit select                                        registers, child and
                                                                                          root bits
g+4         ``svw_lane``          broadcast of four leaf words and the child bits to      lane input registers
                                  the K lane units, bank word select, tag compare,
                                  brick bit and the mask below it
g+5         ``svw_lane``          classification, masked popcount in four quarter counts  class registers
g+6         ``svw_lane``,         brick address add, touch set, misses gathered by leaf   address, skip operand,
            ``svw_skip``,         bank, fresh clear on a hit, boundary offset and         miss and touch write
            ``svw_touch``,        magnitude per axis                                      registers
            ``svw_fill``,
            ``svw_leaf``
g+7         ``svw_skip``,         carry-save trees of the three products, pending-fill    skip carry-save register,
            ``svw_fill``          table lookup and allocation                             table entries
g+8         ``svw_skip``          final add, ceiling and saturation                       skip term register
g+9         ``svw_skip``,         minimum of three                                        alignment entry, or the
            ``svw_result``                                                                result register if g = W
12          ``svw_result``        result register drives ``r_*``                          (sampled at edge 12)
==========  ====================  ======================================================  ========================

The lane unit selects its bank's word and compares the tag ahead of its input register, so that the register holds
one leaf word instead of four. Each skip unit multiplies the 14-bit offset inside the cell by the 16-bit magnitude of
the reciprocal direction and adds the magnitude once more, which gives n x abs(d) for n = offset + 1 without an
incrementer.

Lanes granted in cycle 1 wait one cycle in their beat's alignment entry and join the lanes of cycle 2 in the result
register at edge 11. Expired lanes make no bank access and are filled in as retries by ``svw_result``.

A configuration packet executes in cycle g, the first cycle in which no older beat has a pending lane or a packet
still to execute. No lane is granted in that cycle, and no lane of a later beat before it. A write takes effect at the
stage that reads the same table (root masks at edge g+1, level-1 words at edge g+2), which gives the ordering of the
interface specification, section 6. A leaf invalidate marks the pending-fill entries stale in cycle g+1 and clears the
valid and fresh flops in cycle g+2.

A fill is given a leaf bank in cycle g+1 of the group that leaves the bank free, and is written in cycle g+2. No fill
is given a bank while another fill of the same row holds one and is not yet written. The fresh clear of a hit at g+6
is dropped when a fill has written the row since the hit's access at g+2, and every fill write restarts the fresh
wait of the fills held on that row (Banderole-SVW interface specification, section 7.5).

3. Memories
===========

The twelve macros are listed below. Each is single-clocked from ``clk`` and sits behind a wrapper, and its instances
are found by master name.

=============  =====  ======================  =======  =============  ===================================  ======
Role           Count  Macro                   Words    Size (um)      Ports                                Power
=============  =====  ======================  =======  =============  ===================================  ======
level-1 table  4      ``fakeram7_128x64``     128x64   16.72 x 21.60  one read or write port               1.2 mW
leaf cache     4      ``fakeram_256x128``     256x128  16.72 x 84.00  one read or write port               3.2 mW
touch bits     4      ``fakeregfile_128x64``  128x64   8.36 x 33.60   one read port, one bit-masked write  1.2 mW
=============  =====  ======================  =======  =============  ===================================  ======

The macro area is 4 x 361.2 + 4 x 1,404.5 + 4 x 280.9 = 8,186 um2. A leaf word uses 101 of its 128 bits (brick mask,
base and tag), and the rest is written as zero.

All three are the platform's abstract models with a typical-only Liberty view, so every macro timing and power figure in
this plan is an estimate. The power figures are the specification's. Clock-to-output is 218 ps, and setup and hold are
50 ps at every corner. The constraints derate the typical-only views by 10%, twice the standard-cell derate, as sign-off
requires. That gives 240 ps of clock-to-output and 55 ps of setup and hold. Every signal pin is on M4 at the left edge
of the macro, and the supply pins are M4 stripes across its full width.

The project writes the simulation models of all three macros. The platform ships an empty stub of
``fakeram7_128x64``, a ``fakeregfile_128x64`` model with the ports of a single-port RAM, and a ``fakeram_256x128``
model that ORs the write data into the old word and reads unknown data while the macro is not enabled. In the
project's models a write replaces the word, read data is registered and held until the next enabled access, and the
register file's write is bit-masked. A write to a single-port macro also reads the word.

4. Clocking
===========

There is one clock port, ``clk``, on the south edge, and no asynchronous clock. The two modes are given below.

=======  ===============  ========  ==============================  ==================================
Mode     SDC clock        Period    Case analysis                   Port delays
=======  ===============  ========  ==============================  ==================================
func     ``core_clk``     888.8 ps  scan_en = 0, test_mode = 0      the specification's
shift    ``shift_clk``    10 ns     test_mode = 1                   4.0 ns in and out on every port
=======  ===============  ========  ==============================  ==================================

The design is flat, so there is no hierarchy to time across and every path is timed in one netlist. The clock tree is
built of LVT cells. Port registers stay near the mean clock arrival of the tree, because the port budgets count from
it.

In the shift mode ``scan_en`` has no case analysis, because it switches between shift and capture in every pattern.
Its paths to the 12,543 SE pins are timed there, setup and hold, from the outside delays of that mode, together with
the capture paths. The flow reads the functional constraints with ``scan_en`` left free, so that hold repair also
covers the shift paths and the paths from ``scan_en``. There ``scan_en`` has no setup check at the core period.

In the functional mode the path from ``rst_n`` to the first synchroniser stage is bounded by one period and has no
hold check, because the pin is asynchronous. In the shift mode ``test_mode`` bypasses the synchroniser, and ``rst_n``
is timed as a synchronous input, setup and hold, into the control state and to ``q_ready``. Each exception carries its
written reason in the constraints. The flow counts the 400 ps input delay and the reference register's clock arrival
into the functional bound, so its global route reports ``rst_n`` 9.8 ps short in the base outline and 7.6 ps short in
the strip revision. Sign-off times the bound alone and passes it (Run record: third full run of both levels, sections
4 and 6).

4.1 Clock tree
--------------

The tree is built by the flow's tree builder, without its non-default routing rule, and then corrected in five steps
after it. The builder's rule (double spacing, one rule for each gate's subtree, 116 rules on 237 nets) left the
router's last markers on the gated clock nets against the rails (Run record: sign-off of the second full run's base
outline, and its ECO, section 3). Without it the detailed route of the base outline took 19 min 51 s instead of
3 h 54 min (Run record: third full run of both levels, section 2). The targets below are for the flow's estimate at
SS, with clock wires on M5 (19 ohm/um rather than the platform's average of 51 ohm/um). The slew bar is sign-off's,
at TT.

=====================================  ===================  ==============================================================
Figure                                 Target               Means
=====================================  ===================  ==============================================================
insertion delay, mean of the flops     450 ps at most       BUFx8 and BUFx12 tree cells, LVT
skew, 1st to 99th percentile           60 ps at most        gate groups moved within 10 ps of the mean
flop and gate clock-pin slew at TT     60 ps at most        leaves of at most 12 flops within 16 um, split above 40 um
macro clock offset                     40 ps ahead          own BUFx12 pair for each macro, fed from the ungated tree
port registers from their mean         20 ps at most        feed buffers for late or early gates and leaves (sign-off's
                                                            bar is 5% of the period, 44.4 ps, at every corner)
=====================================  ===================  ==============================================================

The steps after the builder are these.

- A leaf whose flops span more than 40 um (half perimeter) is split at its median onto two BUFx8 buffers, each at the
  centre of its half. The builder's clusters by load alone had spread 13 flops over 24 x 49 um.
- A leaf whose flops lie more than 40 um from its driver gets a string of BUFx8 buffers, each wire at most 40 um,
  ending at the flops' centre. The builder had left five flops 88 um from their buffer, beside the dummy load that
  balances it, with 91 ps of clock slew at SS.
- The builder hangs the clock gates on a subtree of their own and balances it against the free registers only
  roughly. Each gate whose flops are more than 10 ps from the mean is moved to a net of the free tree within 30 um
  whose arrival cancels the error, and a move that makes its group worse is undone.
- The macros' clock pins are taken off the builder's sinks. Each macro gets a BUFx12 beside its clock pins, fed by a
  second BUFx12 placed at the driver of the free-tree net whose arrival is nearest the target. Three passes measure
  each macro and keep the best net.
- The registers on port paths (1,908, found from the data ports' fan-out and fan-in with the clock and ``scan_en``
  left out) are brought near their own mean arrival, since sign-off holds them within 44.4 ps of it. A clock gate
  whose port registers lie more than 20 ps off on average gets a BUFx12 feed in front of its clock pin, placed at the
  driver of the free-tree net that cancels the error. Then each clock net whose port registers are still more than
  20 ps off gets such a feed in front of its driver, from a net of its own branch that is not below a fed net. The
  feed carries the long wire, so its source gains one pin only. Sources lie within 120 um, and a source is chosen by
  its arrival plus 0.0019 ps/um2 times the wire's length squared, the delay read off the feeds of a tree step (3 ps at
  42 um, 82 ps at 208 um, the driven buffer's slower input edge included). Three passes measure each feed and keep
  its best source. Last, single port registers more than 20 ps off move to a clock net of their branch within 30 um
  (at most 16 sinks), and a pass that leaves the worst register further off is undone.

The macro offset is aimed at 40 ps ahead of the mean, so that their hold is met by skew and not by delay cells. At the
fast corner a scan flop's clock-to-output is about 30 to 40 ps, against 55 ps of derated macro hold and 8 ps of
uncertainty. The early clock costs the register-to-macro paths the same time, which they can spare since they hold
only wire, and gives the macro read stage as much. The placement estimate of each feed is coarse, so the macros do
not all land at 40 ps.

The figures of the third full run against these targets are given below (Run record: third full run of both levels,
sections 4 and 6). The macro offsets and the port-register spread are the flow's estimates after the tree step. The
other figures are sign-off's, on the handed-over databases.

=====================================  ===================  =============================  =============================
Figure                                 Target               Base outline                   Strip revision
=====================================  ===================  =============================  =============================
mean clock arrival, SS                 450 ps at most       375.8 ps                       379.9 ps
clock skew, SS                         60 ps, 1st to 99th   124.3 ps                       166.8 ps
flop and gate clock-pin slew at TT     60 ps at most        50.1 ps                        45.3 ps
macro clock offset                     40 ps ahead          2 to 83 ps ahead               22 to 55 ps ahead
port registers from their mean         20 ps at most        +35.1 ps, 10 over 20 ps        +32.0 ps, 116 over 20 ps
port-register skew at SS, sign-off     44.4 ps at most      42.5 ps                        40.6 ps
=====================================  ===================  =============================  =============================

Three planned figures are missed, and each stays open. The plan expected the macros 40 ps ahead of the flops' mean,
and the third full run placed them 2 to 83 ps ahead in the base outline and 22 to 55 ps ahead in the strip revision.
The plan expected at most 60 ps of skew from the 1st to the 99th percentile. The third full run recorded no
percentile figure, and sign-off's clock skew at SS was 124.3 ps and 166.8 ps. The plan expected every port register
within 20 ps of the port registers' mean in the flow's estimate, and the third full run left 10 and 116 of them
further off. Sign-off's own bar of 44.4 ps is met with 1.9 ps and 3.8 ps to spare, and the flow's estimate reads 7 to
9 ps below sign-off's.

5. Reset
========

5.1 Action
----------

There is one clock domain, so a reset always acts on the whole block. ``rst_n`` is asynchronous at the pin and passes
the two-flop synchroniser in ``svw_reset_sync``, whose output resets the control state synchronously. A synchronous
reset is used because ASAP7 has no scan flop with an asynchronous reset.

Only control state is reset: the root masks, the leaf valid and fresh bits, the issue window, the pipeline valid bits,
the pending-fill table with its request flags, the fill buffer, the credit count, the touch sweep and drain state, the
priority pointer, and the one-bit result flags (``r_active``, ``r_resident``, ``r_retry``) and request controls
(``m_req_kind``, ``m_req_last``). The root masks are cleared through their clock gates, which reset opens. Datapath
registers and the SRAM contents are not reset, because a reset gate in front of most of the 12,429 flops would add
thousands of cells and a gate delay to every stage. A reset drops every beat, fill, request and drain in progress, and
no beat accepted before it returns a result after it. While ``rst_n`` is low the fill fabric resets its own end of the
memory port, as the Banderole-SVW interface specification, section 10, requires.

After the synchroniser releases, ``svw_touch`` clears the four touch banks in 128 cycles. ``q_ready`` rises when that
sweep ends, and four ``m_fill_credit`` pulses follow. The fabric must count credit pulses from the 128th cycle after
``rst_n`` rises at the latest, or the first pulses are lost (Banderole-SVW interface specification, section 10).

In test mode (``test_mode`` high) the synchroniser is bypassed so that ``rst_n`` resets the control state directly.

The acceptance decode has a reset term, so that no beat is accepted at an edge at which the internal reset is
asserted. The sweep flag alone left ``q_ready`` high at the first reset edge, because reset sets the flag only at that
edge. Release 1.0 was built without the term, and release 1.1 adds it as a functional ECO on both routed databases
(Run record: q_ready reset ECO). The term is taken from the active-low output of the synchroniser's bypass gate,
so in test mode ``q_ready`` follows ``rst_n`` in the same cycle, and the shift mode times that path, setup and hold,
with the other paths from ``rst_n``. In the functional mode the term comes from the second synchroniser stage, a register, and the
``q_ready`` budget of section 9 covers it.

5.2 Minimum length
------------------

The specification's minimum low time of ``rst_n`` is 8 cycles. It is derived from the path that a reset takes to the
outputs, which is given below.

=============================================  ======
Step                                           Cycles
=============================================  ======
uncertain sampling of the falling ``rst_n``    1
first synchroniser stage                       1
second synchroniser stage                      1
output registers take their reset values       1
=============================================  ======

Every output is therefore quiet at most 4 cycles after ``rst_n`` falls. The minimum doubles that to 8 cycles, so that
every output is quiet for at least four cycles before ``rst_n`` rises. Transfers on any port in a cycle in which
``rst_n`` is low are void, so a reset of any length from 8 cycles leaves both ends of the memory port with matching
credits.

6. Scan and test
================

Every flop is a scan flop (SDFH). Synthesis keeps DFFHQx4 out, because it has no scan twin, so every flop maps to
DFFHQN, and the flops are swapped for SDFH after the floorplan. The chains are stitched after global placement. Flops
that share a clock net (the free clock or the output of one gate) follow each other in a chain, and each such group is
walked in 10 um columns. Neighbours in a chain are then clocked from the same branch of the tree, so that the shift
paths, which have no logic, need few hold buffers. The 115 groups are taken west to east and the list is cut into the
eight chains.

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``, balanced within one flop. With 12,429 flops a chain
is 1,553 or 1,554 flops long, which takes 15.5 us to load at 100 MHz. SDFH has only an inverted output, so every
chain inverts at each flop, and the pattern at ``scan_out[i]`` is the inverse of the one at ``scan_in[i]`` when the
chain length is odd.

Each chain ends on the free flop nearest its ``scan_out`` pin, so the output wire is a few microns long. Neither
synchroniser stage may end a chain, and the second stage follows the first directly in its chain. The last flop of a
chain also feeds its functional loads, and the ECO stage adds a buffer at every output pin whose net also feeds
logic, so that no ``scan_out`` pin meets logic without a buffer between.

The clock gates are ICG cells with SE driven by ``scan_en``, so every gated register shifts. In the RTL ``scan_out``
is tied low until the chains are stitched. In the third full run the scan shift simulation passed through all eight
chains of both levels (Run record: third full run of both levels, section 6).

``scan_en`` drives 12,543 SE pins of the scan flops and clock gates. Its tree is built after global placement, by
location, from the port upward: up to 24 sinks on each leaf buffer, then 8, 6, 4 and 3 children a level, with one root
buffer at the port (five levels, 523, 66, 11, 3 and 1 buffers). Each buffer sits at the centre of its cluster and is
sized by its load, so every pin stays well inside the fanout limit of 32 and the 200 ps slew limit. The base outline's
scan-inserted netlist is written before the tree, so each level builds its own tree from its own placement.

7. Floorplan
============

7.1 Outline
-----------

The outline is derived from the areas below and was frozen with the RTL (section 7.5). The standard-cell area is that of
the K = 4 netlist after global placement, with its scan flops, port buffers, repair buffers and tap cells, which is also
the area that the floorplan check holds to the target utilization. The core lies 1.08 um inside the die on every side.

=========================================  ==================  ==================
Item                                       Base outline        Strip revision
=========================================  ==================  ==================
macro area (um2)                           8,186               8,186
standard cells and taps (um2)              about 10,920        about 10,920
total (um2)                                19,110              19,110
target utilization                         49%                 55%
core area needed (um2)                     39,000              34,750
die (um)                                   205.20 x 194.40     205.20 x 173.34
core (um)                                  203.04 x 192.24     203.04 x 171.18
utilization at that core                   49.0%               55.0%
width to height                            1.06                1.18
=========================================  ==================  ==================

The first derivation assumed about 8,700 um2 of standard cells and gave an outline of 190 x 180 um. The K = 4 netlist
placed at 57.2% there, because scan flops, port buffers and repair add about 2,400 um2 to the 8,481 um2 of the
trial synthesis, so the outline was enlarged to the figures above. The base die is the near-square rectangle, no more
than 1.1 times as wide as it is tall. The strip revision keeps the width and moves the north edge south by 21.06 um.
In the third full run the placed design filled 49.6% and 55.8% of the two cores after global placement, a little
above the estimate (section 7.5).

7.2 Macro row
-------------

The macros form one row along the north edge, with the tops of all macros 4 um below the die edge (2.92 um below the
core edge). The groups from west to east are listed below.

========  ===============================  ==============  ===========================================
Group     Macros                           Size (um)       Arrangement
========  ===============================  ==============  ===========================================
level-1   four ``fakeram7_128x64``         43.4 x 45.2     two columns of two banks, 10 um channel
leaf A    leaf banks 0 and 1               45.4 x 84.0     bank 0 MY, bank 1 R0, 12 um channel
leaf B    leaf banks 2 and 3               45.4 x 84.0     bank 2 MY, bank 3 R0, 12 um channel
touch     four ``fakeregfile_128x64``      28.7 x 69.2     two columns of two banks, 12 um channel
========  ===============================  ==============  ===========================================

With 4 um between groups the row is 43.4 + 45.4 + 45.4 + 28.7 + 3 x 4 = 175 um wide, and 175.5 um once every
channel is rounded to whole sites. It starts at the west core edge, so the only row segment beside it is at the east
end, 25.5 um of rows beyond the halo, which holds a strap pair of the grid and its own taps. Macros are placed R0 or
MY only, so that the column west of each channel is mirrored and every macro's M4 pins face the channel. Each macro
has a 2 um halo. The 10 um channel therefore keeps 6 um of rows and the 12 um channels keep 8 um. The 4 um gaps
between groups face only the backs of macros and hold no rows.

The channels hold the bank output registers, the fill write data, the touch write decoders and the memory-port
registers under the north pins. Every channel row ends in a tap cell at both ends, because ASAP7's end cap is its tap
cell, so every cell there lies within 30 um of a tap.

7.3 Logic placement
-------------------

The lane datapath runs below the macro row, from the query logic at the west edge to the result registers at the east
edge, in the order of the lanes. Every register that drives an output port is placed before global placement on a free
site 1.5 um inside the core edge of its pin, in the order of the pins, and held there while the rest is placed. The 425
result registers lie along the east edge and the 86 memory-port registers in the rows above the macros and at the tops
of the channels, so no output wire is longer than a few microns. The leaf words come down from the channels of leaf
pairs A and B to the lane units, and the child bits from the level-1 channel. Above the macro row the halo leaves three
rows (0.81 um) under the north pins. Below the row and its halo the lane band is about 103 um tall in the base outline
and 82 um in the strip revision.

7.4 Pins
--------

The pins are placed by edge as given below. Heights and x positions are measured from the south-west corner of the
die.

=====  ===================  =====  =====  ==================================================================
Edge   Ports                Pins   Layer  Band
=====  ===================  =====  =====  ==================================================================
west   ``q_*``              803    M4     3.1 to 120.1 um, ordered by lane
east   ``r_*``              425    M4     2.1 to 80 um, ordered by lane
north  ``m_*``              219    M5     middle 110 um of the edge (x from 47.6 to 157.6 um)
south  clock, reset, test   20     M5     middle 40 um of the edge (x from 82.6 to 122.6 um)
=====  ===================  =====  =====  ==================================================================

The total is 1,467 pins. Every west and east pin lies below 0.85 of the base height (165.2 um), so it also lies inside
the strip outline. The query pins also stay 2 um below the level-1 group in both outlines, whose lower halo edge is
at 143.2 um in the base and 122.1 um in the strip. The densest band is the west edge, with 3.0 M4 tracks a pin.

In the strip revision the west, east and south pins keep their layer and position. The north pins keep their layer,
order and x position on the new edge, and the macro row moves south with the edge. The pin comparison between the two
revisions checks these rules, on the routed databases (``make compare-pins``) and on the two LEFs (``make
compare-pins-lef``). Both passed in the third full run (Run record: third full run of both levels, section 6).

7.5 RTL freeze and outlines
---------------------------

The RTL is frozen at commit 574d60f, the last change that the first full run called for (review row RF-06). A later
change to the function goes in as an ECO on the routed database, and the frozen RTL and scripts stay as they are.

Each level is built by ``make`` in the flow's stages, from synthesis to GDS, and then through the ECO stage. The strip
revision reads the base outline's scan-inserted netlist and is neither synthesized nor stitched again, but it builds its
own scan-enable tree and clock tree from its own placement. The ECO stage works on the routed and extracted database and
changes as few cells as it can. It sizes up the drivers of slew misses before it adds any buffer, buffers the output
pins that need it, repairs setup with no margin and hold with a margin of 5 ps, legalizes only the changed cells and
reroutes only their nets and the wires that cross them on M1 and M2. Its database is the one that is handed over and
signed off. In the third full run it changed 45 cells in the base outline and 26 in the strip revision (Run record:
third full run of both levels, section 5).

The outlines below are read from the sign-off of the third full run. They were chosen for 49% and 55% utilization,
which the placed designs reach within one point. The clock tree and hold repair then add between two and three
points in each outline. The die areas stand as the outline goals of the specification's limits.

===========================================  ==================  ==================
Item                                         Base outline        Strip revision
===========================================  ==================  ==================
die width (um)                               205.20              205.20
die height (um)                              194.40              173.34
die area (um2)                               39,890.9            35,569.4
core area (um2)                              39,032.4            34,756.4
utilization after global placement           49.6%               55.8%
utilization, routed                          51.9%               58.4%
===========================================  ==================  ==================

8. Power grid
=============

The grid has M1 and M2 rails under the standard-cell rows and vertical straps on M9 across the whole core. The router
takes signals on M2 to M7, above the cell pins on M1, so no signal leaves M1 to M7. Each M9 strap drops a single-column
via stack to every rail it crosses. Over the macro row a macro grid adds M5 straps (0.12 um at 2.4 um) on the macros' M4
supply stripes and M8 straps (1.2 um at 5.4 um, 1.5 um apart) that join M5 to M9. A core-wide M8 layer was left out
because the grid generator would not join the rails between M8 straps to M9 through it.

Each crossing of an M5 and an M8 strap carries one column of V5 to V7 cuts at a pitch of 0.34 by 0.08 um. The M6 and
M7 pads of such a stack are as tall as its cut array, and M6 may be at most 0.64 um wide (M6.W.2), so the array is
limited to eight rows, which gives 7 x 0.08 + 0.054 = 0.614 um. The fifteen rows that fit under a 1.2 um strap would
stand 1.174 um tall. An exact 0.64 um would break M6.W.3, which forbids even multiples of 32 nm. Narrower M8 straps
were not taken, because pairs of 0.544 um straps need 1.0 um between them (M8.S.8), 6.2 um for each pitch, and would
carry no more cuts per crossing. With eight cuts on each via level a stack has about 3.5 ohms instead of 1.9 ohms,
which adds about 0.3 mV at the mean stack current of 0.17 mA and at most 3.5 mV at the 2 mA stacks over the leaf
banks. The GPU's grid feeds each supply every 30 um along every M9 strap, and those points are the sign-off power
sources. The block is flat, so the whole of the specification's 3% IR-drop limit is this level's, which is 21 mV
on each supply at 0.7 V.

The grid was sized for an estimated power at TT of about 45 mW, or 64 mA on each supply. The macros draw 22.4 mW by the
specification's estimates (4 x 1.2 + 4 x 3.2 + 4 x 1.2 mW) and the logic and clock about 22.6 mW. The current densities
are about 1.9 uA/um2 in the lane band, 3.3 uA/um2 over a leaf macro and 6.1 uA/um2 over a touch macro. Twice the
lane-band average is used for the logic, to cover the skip units.

The M9 straps are 0.8 um wide, and each supply has one every 4.8 um. The sheet resistance of M9 is 0.4 ohm a square,
and the M1 and M2 rails in parallel are 28 ohm/um. The estimated drop of each part is given below. These are hand
estimates from the figures above, made before any drop analysis.

=============================================  ===========================================  ========
Part                                           Model                                        Drop
=============================================  ===========================================  ========
M1 and M2 rails between M9 straps (4.8 um)     uniform load, fed at both ends               0.2 mV
via stack from M9 to a rail                    one column, one stack every 4.8 um           0.3 mV
M9 strap between source points (30 um)         uniform load of a 4.8 um column              1.0 mV
M8 and M9 over the touch macros                macro grid between M9 straps                 0.8 mV
worst standard cell                            rails, via stack and M9                      about 2 mV
worst macro supply stripe                      M5, M8 and M9 over the macro row             about 2 mV
=============================================  ===========================================  ========

The worst estimate was about a tenth of the 21 mV limit, with the remainder left for uneven activity, which the
sign-off takes from the workload run, and for current crowding at the source points.

Sign-off of the third full run measured a power of 112.9 mW in the base outline (72.5 mW of it in the macros) and
112.1 mW in the strip revision at the workload at TT, about two and a half times the estimate above. Its static drop
was 2.16% (15.1 mV) in the base outline and 2.20% (15.4 mV) in the strip revision (Run record: third full run of
both levels, section 6). The hand estimates are therefore far below the measured drop, but the grid meets the 3%
limit in both outlines.

9. Timing budgets
=================

Timing is closed at SS, 0.63 V and 100 C with 25 ps of setup uncertainty and 5% OCV on every cell and net (10% on the
typical-only macros, section 3), and hold at FF with 8 ps of uncertainty. Input minimum delays are 0. A budget is the
period less the outside delay and the uncertainty, divided by 1.05. The budgets are given below.

==================================  ==============================  ============  =============================
Path                                Formula                         Budget        Content
==================================  ==============================  ============  =============================
``q_*`` input to its flop           (888.8 - 400 - 25) / 1.05       442 ps        input buffer, wire, capture
``q_ready`` from its clock          (888.8 - 400 - 25) / 1.05       442 ps        a few gates from flops
``m_*`` input or output             (888.8 - 480 - 25) / 1.05       366 ps        port registers under the pins
``r_*`` from its clock              (888.8 - 355 - 25) / 1.05       485 ps        result flop, no logic
internal stage                      (888.8 - 25) / 1.05 - 100       about 725 ps  logic and wire
macro read to the channel register  (888.8 - 25) / 1.05 - 240 - 25  558 ps        wire in the channel
==================================  ==============================  ============  =============================

The internal stage allows about 100 ps for the scan flop's clock-to-output and setup at SS. The grant and the issue
crossbar sit in separate cycles for that reason, and the arbiter is parallel, with no priority chain.

Hold is closed at FF, with 55 ps of derated hold at each of the 1,420 macro data and control inputs, which the early
macro clock of section 4.1 is meant to meet for the most part. The plan's budget was 2,000 hold cells in all. The first
full run used 3,130 in the base outline and 2,325 in the strip revision, nearly all HB4xp67 delay cells, on short
register-to-register paths between branches of the tree and on the scan inputs where a chain passes from one clock group
to the next (Run record: first full run of both levels). The flow's hold margin was then raised from 6 to 12 ps, because
the first run lost up to 11 ps of hold from global route to the routed database, and the second run used 4,356 and 4,415
hold cells by global route (Run record: second full run of both levels). The handed-over netlists of the third full run
contain 4,413 hold cells in the base outline and 4,650 in the strip revision (Run record: third full run of both levels,
section 5). The budget of 2,000 is missed in both outlines, and the item is open. The utilization targets are held after
global placement, before hold repair, and the routed outlines stand at 51.9% and 58.4%.

Synthesis uses LVT and SLVT cells, LVT first, so the flops and the clock tree are LVT. SLVT is used only where timing
repair needs it, up to the specification's 28% of the cells. In the third full run the project's target check found
6.0% SLVT cells in the base outline (Run record: third full run of both levels, section 6).

10. Cell budget
===============

The first estimate of this plan was about 51,000 cells at K = 6, before the clock tree and repair. Trial synthesis
mapped the full RTL with Yosys and abc onto the ASAP7 LVT cells of the slow corner, before scan, clock tree and
repair, and gave 76,813 cells at K = 6 and 58,999 at K = 4, with 12,327 flops and 8,481 um2 at K = 4 (Run record:
trial synthesis and choice of K). K = 4 is the accepted value nearest the planned size.

The cells of each unit at K = 4 are given below. They come from the same mapping with the unit hierarchy kept, which
gives 60,707 cells in all, 1,708 more than the flat netlist, since no logic is merged or removed across unit
boundaries there. The mapping is that of the RTL at the trial synthesis. The frozen RTL has 114 clock gates, because
the four slot gates of the fill buffer were removed later, and it has the ready decode in a module of its own.

=========================  ======  ========
Module                     Copies  Cells
=========================  ======  ========
``svw_skip``               4       16,205
``svw_leaf``               1       11,433
``svw_query``              1       11,110
``svw_lane``               4       5,150
``svw_result``             1       3,898
``svw_root``               1       3,666
``svw_fill``               1       3,621
``svw`` (slot pipeline)    1       2,156
``svw_l1``                 1       1,722
``svw_touch``              1       1,123
``svw_config``             1       304
``svw_mport``              1       196
``svw_clock_gate``         118     118
``svw_reset_sync``         1       5
total, hierarchy kept                60,707
total, flat netlist                  58,999
=========================  ======  ========

A skip unit takes about 4,050 cells and a lane unit about 1,290. The flow's own synthesis, which maps for delay with
plain gates for the adders and LVT and SLVT cells, gave 72,469 cells at K = 4 in the first full run and 73,003 cells
from the frozen RTL in the third (Run record: third full run of both levels, section 4). That is the design's own size.
The specification's figure of about 50,000 cells is an estimate, and its ceiling for the size check is 100,000 cells.

11. Targets
===========

The targets of the Banderole-SVW requirements and the check that covers each are listed below. Sign-off checks are
those of the ``signoff`` command, run by ``make signoff`` on both levels. In the release run of release 1.0, one
``make signoff`` from a clean checkout, both levels ended ``SIGNOFF PASS`` under the release bars on their ECO
databases, and every project check in the table passed (Run record: release 1.0). Every handed-over database of that
run was bit for bit the third full run's, so the figures that this plan cites from the third full run are also those
of release 1.0.

===========================================  ===========================  ==================================================
Target                                       Value                        Checked by
===========================================  ===========================  ==================================================
core clock, setup                            888.8 ps at SS, 5% OCV       sign-off timing (slack, sdc, corners)
hold                                         at FF, 8 ps uncertainty      sign-off timing (slack)
scan shift clock                             10 ns                        sign-off timing, shift mode
no asynchronous clocks, reset synchroniser   one clock                    sign-off crossings and constrained
port delays                                  q 400, r 355, m 480 ps       sign-off sdc and slack
full scan, eight balanced chains             every flop                   scan shift simulation through every chain, CI
                                                                          floorplan check
clock gating                                 ICG, SE = scan_en            sign-off timing (gating), scan shift simulation
Vt mix                                       SLVT at most 28% of cells    project script on the final database
utilization                                  49% and 55%                  sign-off placement, CI floorplan check
routing layers                               signal M1 to M7, supply M8   sign-off routing, CI floorplan check
                                             and M9
static IR drop                               3% of each supply            sign-off ir
outline, macro orientation, pin edges        sections 7.1 to 7.4          CI floorplan check
throughput                                   K = 4 lane steps a cycle     bench workload run, goal ``bench_steps_per_cycle``
latency                                      at most 14 cycles, fixed     latency assertion in every bench run, goal
                                                                          ``bench_latency_cycles``
control outputs known after reset            no unknown                   four-state Icarus simulation
strip revision                               same netlist, equivalent     sign-off equiv and frozen of ``svw_strip``
pins of the two revisions                    section 7.4                  pin comparison script
testbench, coverage, mutants                 the sign-off bars            sign-off bench, coverage, mutants, gatesim
DRC and LVS                                  no error beyond a stock      sign-off drc and lvs
                                             block's
===========================================  ===========================  ==================================================

The locked goal ``bench_steps_per_cycle`` holds the 4.0 lane steps a cycle of K = 4. In the sign-off of the third
full run the workload run gave 4.0 lane steps a cycle, and ``bench_latency_cycles`` gave 12 cycles against at most
14, on both levels.
