.. ============================================================================
.. interface.rst  Banderole-SVW interface specification
.. ============================================================================

=========================================
Banderole-SVW interface specification
=========================================

1. Function
===========

Banderole-SVW resolves lane steps of the ray-march sequencer against a three-level occupancy hierarchy of up to eight
sparse volumes. For every lane step it reports whether the brick under the sample position is resident in the brick
pool, the highest level of the hierarchy that is empty at that position, and the distance along the ray to the exit of
that empty cell. Root masks are held in flops, the level-1 table is fully resident in four SRAM banks, and the leaf
nodes are cached in four direct-mapped SRAM banks that are filled on demand from the fill fabric. One touched bit per
leaf node records which leaf nodes were used, and is drained to the fabric on request.

The block has one clock (``clk``) and one reset (``rst_n``). Every query beat that is accepted returns exactly one
result beat, whole, a fixed number of cycles later. The result port has no back-pressure.

2. Parameters
=============

The parameters below are fixed for this release.

=================  =========  ==================================================================
Parameter          Value      Meaning
=================  =========  ==================================================================
``ISSUE_WIDTH``    4          K, lane steps granted per cycle at most
``GRANT_WINDOW``   2          W, cycles after acceptance in which a lane can be granted
``LATENCY``        12         L, cycles from acceptance to the result beat (W + 10)
``PENDING_FILLS``  8          entries of the pending-fill table (request tags 0 to 7)
``FILL_SLOTS``     4          entries of the fill buffer, and credits of the fill return
``FRESH_WAIT``     64         cycles that a fill waits on a fresh row of another node
``RESET_CYCLES``   8          minimum low time of ``rst_n`` in ``clk`` cycles
``SWEEP_CYCLES``   128        cycles of the touch-bit clear after reset
=================  =========  ==================================================================

3. Ports
========

3.1 Port list
-------------

Lane fields are flat packed vectors, with lane n in bits ``[n*w +: w]`` of a field of w bits a lane. Inputs are
sampled and outputs are driven on the rising edge of ``clk``. Every functional output except ``q_ready`` is driven
from a register through its port buffer alone, and ``q_ready`` is decoded from registered state and, in test mode,
``rst_n`` (section 10). ``scan_out[i]``
is driven by the last flop of chain i, which also feeds its functional loads.

=====================  ====  =====  ====  =====================================================================
Port                   Dir   Width  Edge  Meaning
=====================  ====  =====  ====  =====================================================================
``q_valid``            in    1      W     query beat present
``q_ready``            out   1      W     beat accepted at this edge if ``q_valid`` is high
``q_config``           in    1      W     the beat is a configuration packet (section 6)
``q_active``           in    8      W     lane step present, one bit a lane
``q_volume``           in    24     W     volume ID, 3 bits a lane
``q_pos_x/y/z``        in    128    W     sample position, 16 bits a lane and axis
``q_rdir_x/y/z``       in    128    W     reciprocal direction, 16 bits a lane and axis
``r_valid``            out   1      E     result beat present
``r_active``           out   8      E     copy of the beat's ``q_active``
``r_resident``         out   8      E     brick resident, one bit a lane
``r_retry``            out   8      E     lookup not resolved, send the step again
``r_level``            out   16     E     highest empty level, 2 bits a lane
``r_brick``            out   256    E     brick address, 32 bits a lane
``r_skip``             out   128    E     skip distance, 16 bits a lane
``m_req_valid``        out   1      N     request present
``m_req_ready``        in    1      N     request taken at this edge if ``m_req_valid`` is high
``m_req_kind``         out   1      N     0 fill request, 1 touch row
``m_req_tag``          out   3      N     pending-fill entry of a fill request, else 0
``m_req_last``         out   1      N     last touch row of a drain
``m_req_addr``         out   15     N     leaf node ID, or touch row number
``m_req_data``         out   64     N     touched bits of a touch row, else 0
``m_fill_valid``       in    1      N     fill word present (one cycle a fill)
``m_fill_tag``         in    3      N     tag of the request that the fill answers
``m_fill_data``        in    128    N     leaf word, see section 5.3
``m_fill_credit``      out   1      N     one-cycle pulse, one fill-buffer slot freed
``clk``                in    1      S     core clock (1.125 GHz) and scan shift clock (100 MHz)
``rst_n``              in    1      S     reset, active low (section 10)
``test_mode``          in    1      S     test mode, bypasses the reset synchroniser
``scan_en``            in    1      S     scan shift enable
``scan_in``            in    8      S     scan chain inputs
``scan_out``           out   8      S     scan chain outputs
=====================  ====  =====  ====  =====================================================================

3.2 Port timing
---------------

The block is timed in two modes on its one clock pin. Setup is timed at SS, 0.63 V and 100 C and hold at FF, both
with 5% OCV on every standard cell and net and 10% on the SRAM macros, whose views are typical only. The clock of
each mode and its pin states are given below. ``test_mode`` selects the mode.

=====  ========================  =================  ================  =============  ===========
Mode   Clock on ``clk``          Setup uncertainty  Hold uncertainty  ``test_mode``  ``scan_en``
=====  ========================  =================  ================  =============  ===========
func   888.8 ps (1.125 GHz)      25 ps              8 ps              0              0
shift  10 ns (100 MHz)           25 ps              8 ps              1              0 or 1
=====  ========================  =================  ================  =============  ===========

Outside delays count from the mean clock arrival at the block's registers, and the minimum outside delay is 0 on every
port. The neighbour's driver is taken as a ``BUFx2_ASAP7_75t_L`` cell on every input. The maximum outside delays and
the output loads of the functional mode are given below.

=====================================================  ====  =============  ======
Ports                                                  Dir   Outside delay  Load
=====================================================  ====  =============  ======
``q_*`` inputs                                         in    400 ps
``q_ready``                                            out   400 ps         4 fF
``r_*``                                                out   355 ps         4 fF
``m_*`` inputs                                         in    480 ps
``m_*`` outputs                                        out   480 ps         10 fF
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``     in    400 ps
``scan_out``                                           out   400 ps         4 fF
=====================================================  ====  =============  ======

In the shift mode every input and output has an outside delay of 4.0 ns, and every output a load of 4 fF.
``test_mode`` is constant within a mode. ``scan_en`` is 0 in the functional mode. In the shift mode it switches
between shift and capture, and it is timed like every other input of that mode. ``rst_n`` is asynchronous in the
functional mode, so its path from the pin to the first synchroniser stage is bounded by one period and has no hold
check. In the shift mode ``test_mode`` bypasses the synchroniser, and ``rst_n`` is a synchronous input, timed like
every other input of that mode into the control state and to ``q_ready`` (section 10). The budgets that these delays
leave inside the block are derived in the Banderole-SVW implementation plan, section 9.

4. Query and result beats
=========================

4.1 Acceptance
--------------

A beat is accepted at a rising edge of ``clk`` at which ``q_valid`` and ``q_ready`` are both high. That edge is edge 0
of the beat. In the functional mode ``q_ready`` is driven from registered state only and never depends on any input in
the same cycle. In test mode it also follows ``rst_n`` in the same cycle, because the synchroniser is then bypassed
(section 10). It is high when all of the following hold:

* the pending lane count P is at most (W + 1) x K - 8 = 4, where P counts the active lanes of accepted beats that
  are neither granted nor expired in the state left by the previous edge (its grants done, a beat accepted at that
  edge included),
* no touch drain is in progress (section 8.2),
* no fill has been able to write for four cycles without being given a leaf bank (section 7.5),
* the internal reset is not asserted, and the touch sweep that a reset starts has ended (section 10).

With conflict-free query beats of eight active lanes this accepts one beat in every two cycles, which is exactly
K lane steps a cycle.

4.2 Result beat
---------------

The result of a query beat accepted at edge 0 is driven so that ``r_valid`` is high at edge L = 12 and low at the
edges before and after it, unless another beat's result falls there. Result beats are in acceptance order, one beat
each. ``r_active`` equals the beat's ``q_active``. Configuration beats get no result beat. The latency is the same for
every beat, whatever its conflicts, fills or retries.

The per-lane result fields are given in the table below. A lane that is not active returns all fields zero.

=====================================  ============  =========  ===========  ============  ==========
Case                                   r_resident    r_retry    r_level      r_brick       r_skip
=====================================  ============  =========  ===========  ============  ==========
not granted within W cycles (expired)  0             1          0            0             0
root cell empty                        0             0          3            0             exit of root cell
leaf node absent in the level-1 word   0             0          2            0             exit of leaf node
leaf node present, cache miss          0             1          0            0             0
cache hit, brick empty                 0             0          1            0             exit of brick
cache hit, brick present               1             0          0            address       0
=====================================  ============  =========  ===========  ============  ==========

5. Lookup
=========

5.1 Number formats
------------------

The formats of the lane fields are listed below.

===============  ============================  =======================================================
Field            Format                        Unit
===============  ============================  =======================================================
position         unsigned 16.0                 one position unit; a brick is 1,024 units on a side
reciprocal dir   two's complement s7.8         ray parameter units per position unit, 8 fraction bits
skip             unsigned 16.0                 ray parameter units, rounded up, saturated at 65,535
brick address    unsigned 32.0                 brick-pool index
===============  ============================  =======================================================

A reciprocal direction of exactly 0 means that the ray is parallel to that axis (its true reciprocal is infinite).
That axis is left out of the skip minimum. The sequencer must send 0 for a parallel axis and never 0 otherwise.

5.2 Hierarchy addressing
------------------------

Position bits select each level. For axis a, bits [15:14] give the root cell, [13:12] the leaf node inside a level-1
node, [11:10] the brick inside a leaf node and [9:0] the offset inside the brick. The fields below are formed from a
lane step with volume v and position (x, y, z).

===================  ======  ================================================================
Item                 Bits    Value
===================  ======  ================================================================
root bit index       6       {x[15:14], y[15:14], z[15:14]} into the root mask of volume v
level-1 node index   9       {v, x[15:14], y[15:14], z[15:14]}
level-1 bank         2       {x[14] ^ z[14], y[14] ^ z[14]}
level-1 row          7       {v, x[15], y[15], z[15], z[14]}
child bit index      6       {x[13:12], y[13:12], z[13:12]} into the level-1 word
leaf node ID         15      {v, x[15:12], y[15:12], z[15:12]}
leaf bank            2       {x[12] ^ z[12], y[12] ^ z[12]}
leaf row             8       {x[14:13], y[14:13], z[15:12]}
leaf tag             5       {v, x[15], y[15]}
brick bit index      6       {x[11:10], y[11:10], z[11:10]} into the brick mask
===================  ======  ================================================================

Every face neighbour of a level-1 node or leaf node lies in another bank. A leaf row serves 32 leaf nodes of one bank.

5.3 Leaf word
-------------

A leaf word is 128 bits. The fill fabric supplies bits [95:0] in ``m_fill_data`` and the block writes the tag itself.
Bits [127:96] of ``m_fill_data`` are ignored.

==========  =============================================
Bits        Content
==========  =============================================
[63:0]      brick mask, bit b set when brick b is present
[95:64]     brick-pool base address
[100:96]    leaf tag
[127:101]   zero
==========  =============================================

5.4 Result computation
----------------------

The root bit is bit {x[15:14], y[15:14], z[15:14]} of the root mask of volume v. The child bit is bit
{x[13:12], y[13:12], z[13:12]} of the level-1 word. A leaf lookup hits when the row's valid bit is set and the stored
tag equals the lane's leaf tag. The brick bit is bit b = {x[11:10], y[11:10], z[11:10]} of the brick mask. The brick
address of a resident brick is base + popcount(mask & ((1 << b) - 1)), modulo 2^32.

The skip distance is computed for the cell of size S at the reported level (S = 16,384 for level 3, 4,096 for level 2
and 1,024 for level 1). For each axis with reciprocal direction d and position p:

* if d = 0 the axis is left out,
* if d > 0 the distance to the boundary is n = S - (p mod S),
* if d < 0 the distance to the boundary is n = (p mod S) + 1,
* the axis term is t = ceil(n x abs(d) / 256).

``r_skip`` is the minimum of the terms, saturated at 65,535. If all three directions are 0, ``r_skip`` is 65,535.
The boundary is the first position outside the cell, so advancing the ray by ``r_skip`` always leaves the cell
unless the result was saturated. Level 0 and retried lanes report 0.

6. Configuration packets
========================

A configuration packet is a single beat with ``q_config`` high, accepted under the same ``q_ready`` as a query
beat. Its fields are carried in the lane inputs as shown below. Fields not named are ignored.

==========  =================  ======================================================================
Opcode      Packet             Fields
==========  =================  ======================================================================
0           root-mask write    ``q_pos_y[2:0]`` volume, ``q_pos_x[63:0]`` root mask
1           level-1 write      ``q_pos_y[8:0]`` level-1 node index, ``q_pos_x[63:0]`` child mask
2           leaf invalidate    none
3           touch drain        none
==========  =================  ======================================================================

The opcode is ``q_active[1:0]``. A configuration packet is executed in the first cycle in which no older beat has a
pending lane or a packet still to execute, which is within its W cycles, and no lane is granted in that cycle. Its
``q_active`` bits do not count in the pending lane count P. A configuration write takes effect at the stage that reads
the same table, so a lookup of a beat accepted after the packet sees the new value and a lookup of a beat accepted
before it sees the old one. The level-1 table is not cleared by reset, so software must write a level-1 node's word
before it sets the node's root bit.

A leaf invalidate marks every pending-fill entry stale in the cycle after it executes, and clears all 1,024 valid
bits and fresh bits in the packet's leaf access cycle, one cycle later. Every fill of a stale entry is dropped: one
that arrives later, one waiting in the fill buffer, and one given a leaf bank and not yet written, whose write the
clear overrides. Lookups of beats accepted after the packet miss until their nodes are filled again. No lane of a
beat accepted after a configuration packet is granted before the packet executes.

7. Arbitration, retries and fills
=================================

7.1 Grants
----------

Each cycle the arbiter grants up to K pending lanes of the beats in the issue window. A lane needs one level-1 bank
row and one leaf bank node. Requesters are ordered oldest beat first and, inside a beat, by lane number starting at
the lane held in the priority pointer and wrapping round (section 7.2). For each bank the first requester in that
order sets the bank's row (level-1) or node (leaf). A lane is eligible when its level-1 row and its full 15-bit leaf
node ID equal those set for its banks, and the first K eligible lanes are granted. Lanes that share a node share one
read. The first pending lane of the oldest query beat is therefore always granted, except in the cycle in which a
configuration packet executes.

A lane that is still pending after the W-th cycle after its acceptance expires. It returns ``r_retry`` with all other
fields zero and makes no bank access, so a held lane never changes the latency.

7.2 Priority pointer and retry bound
------------------------------------

The priority pointer is a lane number, 0 after reset, read live in every grant cycle. When a beat's last grant cycle
ends with expired lanes, the pointer moves to the first expired lane of that beat in the current priority order. A beat
in its last grant cycle is the oldest in the window, so the lane at the pointer is always granted when it is active.
While a lane stays active and keeps expiring, each move of the pointer brings it at least one lane closer, so a lane
that is active in consecutive query beats expires in at most seven of them in a row. A query beat in which the lane is
not active ends the count, because the pointer may then pass it.

7.3 Misses and the pending-fill table
-------------------------------------

A lookup misses when its leaf node is present in the level-1 word and the leaf row does not hold it. The lane returns
``r_retry``. If the node is not in the pending-fill table and an entry is free, any free entry is allocated and a
fill request (``m_req_kind`` 0, ``m_req_addr`` the leaf node ID, ``m_req_tag`` the entry number) is flagged for the
memory port. Up to four nodes, one per leaf bank, can be allocated in one cycle, lowest bank first while entries last. A
node already pending, or a miss with the table full, sends no request. A stale entry still counts as pending, so its
node is requested again only after the stale fill has returned and freed the entry. A lane that misses just before
its node's fill is written can request the node again, and the second fill rewrites the same word.

7.4 Fill return and credits
---------------------------

The fabric may send a fill only while it holds a credit. It holds none after reset, gains one with each
``m_fill_credit`` pulse and spends one with each ``m_fill_valid`` cycle. A credit may be spent at the edge at which
its pulse is sampled. The block returns four credits after the reset sweep and one more each time a fill-buffer slot
is freed, at most one pulse a cycle. Fills may return in any order, since each carries its request's tag.

A fill whose entry is stale, when it arrives or at any time before it is written, is dropped, its entry is freed and
its credit is returned. Otherwise it waits in the fill buffer for a leaf bank, as below, and is then written with the
entry's tag, and the row's valid and fresh bits are set. The pending entry and the buffer slot are then freed and a
credit is returned.

7.5 Leaf bank sharing
---------------------

Fills never delay a granted lane. In each cycle, after the grant, at most one waiting fill is given a leaf bank that
the granted group does not use, and it is written in that group's leaf access cycle. Among the fills that may write
and whose bank is free, the oldest goes first. A fill that has been able to write for four consecutive cycles without
being given a leaf bank holds ``q_ready`` low until it is given one, so the window drains and frees its bank. A fill
sampled at edge e can first be given a bank in the cycle that ends at edge e + 2. If it gets none through edge e + 5,
``q_ready`` is low from edge e + 6. The count restarts whenever a fresh bit holds the fill back.

Each leaf row has a fresh bit. A fill sets it. The first lookup hit on the row clears it, unless a fill has written
the row since that lookup's leaf access. A fill aimed at a row whose fresh bit is set may not write. It waits until
the bit clears, or until 64 cycles (``FRESH_WAIT``) have passed since the later of its arrival and the last fill write
to that row, and then writes. A second fill of the node that the row already holds waits in the same way, and rewrites
the same word. A fill may not be given a leaf bank while another fill of the same row holds one and is not yet
written. A fill holds ``q_ready`` low only while no fresh bit holds it back.

A written word is therefore hit once or kept for 64 cycles. A lane whose lookup missed just before its node's word was
written finds the word if its step is accepted again within FRESH_WAIT - L + 3 = 55 cycles of that result beat, is
granted at that attempt, and no other lookup hits the word first. A lane that expires in between can find the node
replaced, and then requests it again.

8. Touch bits
=============

8.1 Touch set
-------------

A lookup that hits in the leaf cache (``r_level`` 0 or 1) sets its leaf node's touched bit. A miss, an expired lane
and a lookup that ends at the root or level-1 stage set nothing. A granted group uses at most one node per leaf bank,
so each touch bank sees at most one set a cycle. The touched bit of a leaf node is in the touch bank of its leaf bank,
at row {tag, row}[12:6] and column {tag, row}[5:0], where {tag, row} is the node's 13-bit tag and leaf row.

8.2 Drain
---------

A touch-drain packet holds ``q_ready`` low from its acceptance. When every accepted beat has returned its result, the
block reads each of the 512 touch rows in order (bank 0 row 0 first, bank 3 row 127 last), sends it north as a touch
row (``m_req_kind`` 1, ``m_req_addr`` = {bank, row} in bits [8:0], ``m_req_data`` the 64 bits) and clears it. Row n
is first presented at least 2n cycles after row 0, so a drain holds ``q_ready`` low for at least 1,024 cycles. The last row carries
``m_req_last``. ``q_ready`` is high again from the edge after the one at which the last row is taken, unless another
condition of section 4.1 holds it low. Every touch set by a beat accepted before the drain packet is in that drain,
and every touch of a later beat is in the next one, so no touch is lost or reported twice.

9. Memory port
==============

Requests use a valid and ready handshake. Once ``m_req_valid`` is high it stays high, and the request fields do not
change, until the request is taken. Fill requests and touch rows share the port, and their order is free. Fill words
are described in section 7.4. A fill for a tag that has no outstanding request is a protocol error of the fabric.

10. Reset
=========

``rst_n`` is asynchronous at the pin and is sampled by a two-flop synchroniser, whose output resets the control state
synchronously. The control state is the root masks, the leaf valid and fresh bits, the issue window, the pipeline
valid bits, the pending-fill table with its request flags, the fill buffer, the credit count, the touch sweep and
drain state, the priority pointer, and the one-bit result flags and request controls named at the end of this section.
Datapath registers and the SRAM contents are not reset.

``rst_n`` must stay low for at least ``RESET_CYCLES`` = 8 cycles. This covers the two synchroniser stages, one
cycle of uncertain sampling and the output registers, so every output is quiet for at least four cycles before
``rst_n`` rises. ``rst_n`` is shared with the neighbours. A transfer on any port in a cycle in which ``rst_n`` is low is
void. While ``rst_n`` is low the fabric clears its credit count, drops its outstanding fills and any partial drain, and
keeps ``m_fill_valid`` low until the first ``m_fill_credit`` pulse after reset.

``q_ready`` is low at every edge at which the internal reset is asserted, so no beat is accepted by logic that is
in reset. The edges are counted from the first rising edge of ``clk`` after ``rst_n`` falls (edge 1), taken as the
edge at which the first synchroniser stage samples the low level. The internal reset is asserted from edge 2 and
acts at edges 3 and later, through edge R + 1, where R is the edge at which the first stage first samples ``rst_n``
high. The table below gives ``q_ready`` in each phase for the functional mode. If the first stage misses the fall at
edge 1, every phase starts one edge later, and if it misses the rise, R is one edge later.

==================  ============================  =========================================================
Edge                Internal reset                ``q_ready``
==================  ============================  =========================================================
1 and 2             not asserted                  the decode of section 4.1, and a beat accepted here is void
3 to R + 1          asserted                      low
R + 2 to R + 129    released, sweep running       low
R + 130 and later   released, sweep ended         the decode of section 4.1
==================  ============================  =========================================================

The sweep clears one touch row in every cycle from R + 2, so the 128 rows take ``SWEEP_CYCLES`` = 128 cycles.
``q_ready`` can first be high at edge R + 130, and a beat presented with ``q_valid`` high then is accepted there. Four
``m_fill_credit`` pulses follow the sweep, at edges R + 131 to R + 134 (T + 130 to T + 133 in test mode, with T as
defined below). The fabric must count ``m_fill_credit`` pulses from the 128th cycle after ``rst_n`` rises at the
latest. No beat accepted before a reset returns a result after it. A level-1 write accepted at the edge before edge 1
may or may not take effect, and one accepted earlier takes effect. In test mode, where the internal reset acts from
edge 1, a level-1 write accepted at edge -2 may or may not take effect, one accepted at edge -1 or 0 does not, and
one accepted earlier does. After reset, ``r_active``, ``r_resident`` and
``r_retry`` are 0 until the first result beat, and ``m_req_kind`` and ``m_req_last`` are 0 until the first request.

In test mode (``test_mode`` high, ``scan_en`` low) the synchroniser is bypassed, so the internal reset equals
``rst_n`` low in the same cycle. ``q_ready`` is low at every edge at which ``rst_n`` is low, and at the 128 edges
after the last such edge while the sweep runs. With T the last edge at which ``rst_n`` is low, ``q_ready`` can first
be high at edge T + 129. Here ``rst_n`` is a synchronous input that must meet the outside delays of the shift mode
(section 3.2), at most 4.0 ns and at least 0, and ``q_ready`` has a combinational path from it. While ``scan_en`` is
high the flops shift and the sweep does not run, so ``q_ready`` follows the shifted state.

11. Where requests meet
=======================

The outcome of each case in which two requests meet on one address or resource is given below.

==========================================  ===================================================================
Case                                        Outcome
==========================================  ===================================================================
lanes of one beat on one node               granted together, one read
lanes on one bank, other nodes              the first in priority order sets the node, the others wait
two nodes on one leaf row                   different nodes, so they are never granted together
fill and lookup on one leaf bank            the lookup wins, the fill takes a bank left free
fill and lookup on one node                 a lookup before the write misses, one after it hits
configuration write and lookup              beats before the packet see the old value, beats after it the new
invalidate and a fill in flight             the fill is killed or dropped, and its credit returned
invalidate and fill write in one cycle      the clear wins
touch set and drain                         the drain waits for the pipeline, so each touch is drained once
fresh row and another fill of that row      the fill waits for a hit or 64 cycles
two fills in the fill buffer                oldest eligible first, one bank write a cycle
fill request and touch row on the port      order free
reset in mid-traffic                        outstanding beats, fills, requests and drains are dropped
==========================================  ===================================================================

12. Scan and test
=================

Every flop is a scan flop on one of eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains shift on ``clk``
at 100 MHz while ``scan_en`` and ``test_mode`` are high and ``rst_n`` is held high. Each scan flop has only an inverted
output, so a chain of odd length delivers the inverse of the pattern at its input. Clock gates pass the clock while
``scan_en`` is high. ``test_mode`` bypasses the reset synchroniser so that ``rst_n`` resets the control state directly.
In the RTL ``scan_out`` is tied low, and the chains are stitched after global placement. The length of each chain in
the routed netlist is given in the Banderole-SVW integration notes, section 5.
