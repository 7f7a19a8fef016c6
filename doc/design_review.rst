.. ============================================================================
.. design_review.rst  Banderole-SVW design review
.. ============================================================================

===========================
Banderole-SVW design review
===========================

1. Review
=========

The implementation plan was reviewed before design work began, by readers who had only the requirements and the plan.
They worked concrete cases through it cycle by cycle, recomputed its area, pin, timing and power budgets, and reported
only faults that they could show with a failing case. Each fault was fixed in the plan, and in the Banderole-SVW
interface specification where it concerned the ports. A second review of the revised plan, under the same rules,
found rows DR-12 to DR-16. A miscount of the pins (1,466 for 1,467) was also corrected.

2. Findings
===========

The findings are listed below with their fixes and the tests or runs that cover them. A covering test that does not
exist yet is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - DR-01
     - At K = 6 with conflict-free beats of eight active lanes, the grants alternated 6 and 2, so the block sustained
       4.0 lane steps a cycle instead of K. K = 5 and K = 7 failed the same way.
     - high
     - An issue window of up to two pending beats besides the one being captured, granted oldest beat first.
       ``q_ready`` is high while P <= (W + 1) x K - 8, which accepts three full beats in four cycles at K = 6.
       W = 2, or W = 3 for K = 5.
     - planned: bench run workload (``FIGURE steps_per_cycle``, goal of at least 6.0)
   * - DR-02
     - A conflict-free beat of eight lanes at K = 6 returned lanes 0 to 5 in cycle 11 and lanes 6 and 7 in cycle 12.
       Eight lanes in eight rows of one bank returned in cycle 18. The latency was neither fixed nor within 14.
     - high
     - Every beat returns whole through a result alignment buffer, exactly L = W + 10 cycles after acceptance. A lane
       not granted within W cycles returns ``r_retry`` and makes no bank access.
     - planned: latency assertion in every bench run, bench run conflicts (eight lanes in eight rows of one leaf
       bank), ``FIGURE latency_cycles`` against its goal of at most 14
   * - DR-03
     - A fill reserved leaf bank 2 in the grant cycle of a four-lane conflict-free beat. The lane on bank 2 slipped a
       cycle and came out on a second result beat.
     - high
     - Fills never delay a granted lane. After the grant, a fill takes a leaf bank that the group leaves free. A fill
       that may write and has waited four cycles for a bank holds ``q_ready`` low until it gets one.
     - planned: bench run fills (a fill every cycle against conflict-free beats) with the latency assertion
   * - DR-04
     - An invalidate was accepted at T while a fill requested before it had been given a bank at T+2. The fill wrote
       at T+4 and set the valid bit, so a lookup at T+5 hit the word from before the invalidate.
     - high
     - The invalidate marks every pending entry stale and kills every fill that has a bank and is not yet written.
       When a clear and a fill write meet in one cycle, the clear wins.
     - lookup pipeline model, planned: bench run invalidate (the packet at every offset from -3 to +3 cycles around
       a fill)
   * - DR-05
     - The walker was reset alone while a fill for tag 3 was outstanding. The fabric then held eight credits for four
       slots, and the old fill landed on a new entry 3 of another node as valid data. A drain under way ended without
       ``m_req_last``.
     - high
     - ``rst_n`` resets both ends of the memory port. While it is low the fabric clears its credits and drops its
       outstanding fills and any partial drain, and ``m_fill_valid`` stays low until the first credit pulse. Reset
       clears all control state.
     - fill protocol model, planned: bench run reset_mid, fabric model assertions in every bench run
   * - DR-06
     - ``q_ready`` was taken from the grant vector through a priority chain of about 16 gates, about 750 ps at SS,
       against a budget of (888.8 - 400 - 25) / 1.05 = 442 ps. No port budget allowed for OCV.
     - high
     - ``q_ready`` comes from registered state only. The arbiter is parallel, and the grant and the issue crossbar
       sit in separate cycles. Every budget includes 5% OCV (query 442 ps, memory port 366 ps, result 485 ps,
       internal stage about 725 ps).
     - planned: runs/ record of placed timing at SS of the ``q_ready`` path and the grant stage
   * - DR-07
     - A ray with a negative x direction in an empty root cell was sent to x = 0x4000, which is still inside the
       cell. The next query gave a skip of 0, and the ray made no progress.
     - medium
     - The exit boundary is the first position outside the cell, one below its low edge for a negative direction
       and one above its high edge for a positive one. The product is rounded up.
     - property check of the Python reference model (advancing by ``r_skip`` leaves the cell), planned: bench run
       faces
   * - DR-08
     - Leaf nodes (5,5,5) and (5,5,6) fell in one bank, because the bank bits ignored z. A group of lanes across a z
       boundary needed two cycles.
     - medium
     - The bank is {x ^ z, y ^ z} of the level's lowest coordinate bits, so every face neighbour lies in another
       bank.
     - planned: bench run conflicts (z-adjacent nodes in one beat, granted in one cycle)
   * - DR-09
     - Two rays missing alternately on two nodes of one direct-mapped row evicted each other's fills without end.
     - medium
     - Each leaf row has a fresh bit, set by a fill and cleared by the first hit. A fill aimed at a fresh row of
       another node waits in the fill buffer for a bounded time (see DR-13).
     - lookup pipeline model (progress with two nodes in one row), planned: bench run thrash
   * - DR-10
     - A level-1 column of four stacked banks was 92.4 um tall with its halos, more than the 86 um row. The touch
       group's 4 um channel left no rows between its 2 um halos for the decoders and 840 pins.
     - medium
     - The level-1 banks form two columns of two facing a 10 um channel, and the touch channel is 12 um. Every
       channel keeps at least 6 um of rows. The core may be up to 1.1 times as wide as it is tall, so the 175 um row
       fits.
     - planned: CI floorplan check (channels, halos, orientation, pin bands)
   * - DR-11
     - A reset on every flop (9,700 in the estimate of the time) puts a gate in front of each D input, because
       ASAP7 has no flop with a synchronous reset. That is 4,000 to 8,000 cells and about 40 ps on every stage.
     - medium
     - Only control state is reset. Datapath registers are not.
     - planned: four-state Icarus simulation (no control output unknown after reset), cell count in the runs/ record
       of the trial synthesis
   * - DR-12
     - An axis-parallel ray has no finite reciprocal direction. Sending 0 made the skip 0, and the ray stalled in an
       empty root cell. Sending 0x7FFF made the skip 128 times too short.
     - medium
     - A reciprocal direction of 0 is reserved for a parallel axis, which is left out of the skip minimum. The binary
       points are fixed at 16.0 for the position, s7.8 for the reciprocal direction and 16.0 for the skip.
     - planned: bench run faces (rays parallel to one, two and three axes)
   * - DR-13
     - A fill waiting on a fresh row dropped ``q_ready`` after four cycles. That blocked the lookup that would clear
       the fresh bit, and with the age counted in lookups the block hung.
     - high
     - Only a fill that may write and lacks only a free bank counts the four-cycle wait. A wait on a fresh row is
       counted in clock cycles (64) and never drops ``q_ready``.
     - lookup pipeline model, planned: bench run thrash
   * - DR-14
     - Lanes that lost bank arbitration could be retried without bound, because the lower lanes always won.
     - medium
     - A live priority pointer moves to the first expired lane. A lane that is active in consecutive beats expires in
       at most seven of them in a row.
     - Python arbiter model, planned: bench run conflicts (a persistent conflict of three lanes)
   * - DR-15
     - With no minimum reset length, a reset of one cycle left the fabric with five credits for four slots.
     - high
     - ``rst_n`` must stay low for at least 8 cycles. A transfer in a cycle in which ``rst_n`` is low is void.
     - planned: bench run reset_random
   * - DR-16
     - Grants by leaf row let two nodes of one row (different tags) be granted together. Two touched bits were then
       due in one touch bank in one cycle, and the touch condition was undefined.
     - medium
     - Grants compare the full 15-bit leaf node ID. Only leaf hits (levels 0 and 1) set the touched bit.
     - planned: bench run alias
