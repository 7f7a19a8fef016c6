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

Rows DR-17 to DR-22 were found later by the Murphi models of the fill protocol and the lookup pipeline, whose
counterexamples failed the plan as it stood (Banderole-SVW fill protocol models, section 5). Faults found in the RTL
by the first runs at K = 4 are listed separately in section 3.

Sign-off's mutant check on the testbench of commit ce098a9 kills 29 of 30 mutants, and 20 of 20 in control logic,
with 100% line and branch coverage, in the release run of release 1.0 as in earlier runs. The one survivor is
equivalent, as row DR-21 explains. On the patched copy of release 1.1 (twelve bench runs) the check kills 29 of 30
and 20 of 20 in control logic, with the same coverage, in the trial of its ECO. Section 4 gives the review of the
release 1.1 change.

2. Findings
===========

The findings are listed below with their fixes, the tests or runs that cover them as they stand now, and their state.
Bench runs are named by their test name (``+test=NAME``). A finding is closed when its covering test or run passes,
and open when a figure still misses, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - DR-01
     - At K = 6 with conflict-free beats of eight active lanes, the grants alternated 6 and 2, so the block sustained
       4.0 lane steps a cycle instead of K. K = 5 and K = 7 failed the same way.
     - high
     - An issue window of up to two pending beats besides the one being captured, granted oldest beat first.
       ``q_ready`` is high while P <= (W + 1) x K - 8, which accepts three full beats in four cycles at K = 6 and
       one in two cycles at K = 4. W = 2, or W = 3 for K = 5.
     - bench run workload, which fails below K lane steps a cycle and prints ``FIGURE steps_per_cycle`` 4.000 at
       K = ``ISSUE_WIDTH`` = 4, against the locked goal ``bench_steps_per_cycle`` of at least 4.0
     - closed
   * - DR-02
     - A conflict-free beat of eight lanes at K = 6 returned lanes 0 to 5 in cycle 11 and lanes 6 and 7 in cycle 12.
       Eight lanes in eight rows of one bank returned in cycle 18. The latency was neither fixed nor within 14.
     - high
     - Every beat returns whole through a result alignment buffer, exactly L = W + 10 cycles after acceptance. A lane
       not granted within W cycles returns ``r_retry`` and makes no bank access.
     - the scoreboard's latency check in every bench run (one whole result beat exactly L = 12 edges after each
       accepted query beat, ``CHECK latency``), bench run conflicts (eight lanes in eight rows of leaf bank 0), bench
       run workload (``FIGURE latency_cycles`` 12, against the locked goal ``bench_latency_cycles`` of at most 14)
     - closed
   * - DR-03
     - A fill reserved leaf bank 2 in the grant cycle of a four-lane conflict-free beat. The lane on bank 2 slipped a
       cycle and came out on a second result beat.
     - high
     - Fills never delay a granted lane. After the grant, a fill takes a leaf bank that the group leaves free. A fill
       that may write and has waited four cycles for a bank holds ``q_ready`` low until it gets one.
     - bench run fills (a fill in flight every cycle against conflict-free beats, which fails unless at least four
       fills arrive on consecutive cycles), with the latency check of every bench run
     - closed
   * - DR-04
     - An invalidate was accepted at T while a fill requested before it had been given a bank at T+2. The fill wrote
       at T+4 and set the valid bit, so a lookup at T+5 hit the word from before the invalidate.
     - high
     - The invalidate marks every pending entry stale and kills every fill that has a bank and is not yet written.
       When a clear and a fill write meet in one cycle, the clear wins.
     - lookup pipeline model (``make model``), bench run invalidate (fills arriving at every offset from -4 to +4
       cycles around the packet, which fails on an offset not reached)
     - closed
   * - DR-05
     - The walker was reset alone while a fill for tag 3 was outstanding. The fabric then held eight credits for four
       slots, and the old fill landed on a new entry 3 of another node as valid data. A drain under way ended without
       ``m_req_last``.
     - high
     - ``rst_n`` resets both ends of the memory port. While it is low the fabric clears its credits and drops its
       outstanding fills and any partial drain, and ``m_fill_valid`` stays low until the first credit pulse. Reset
       clears all control state.
     - fill protocol model (``make model``), bench run reset_mid (a reset with fills outstanding, and a reset during
       a drain), the fabric model's credit and request checks in every bench run (``CHECK fabric``)
     - closed
   * - DR-06
     - ``q_ready`` was taken from the grant vector through a priority chain of about 16 gates, about 750 ps at SS,
       against a budget of (888.8 - 400 - 25) / 1.05 = 442 ps. No port budget allowed for OCV.
     - high
     - ``q_ready`` comes from registered state only. The arbiter is parallel, and the grant and the issue crossbar
       sit in separate cycles. Every budget includes 5% OCV (query 442 ps, memory port 366 ps, result 485 ps,
       internal stage about 725 ps).
     - first placement record (``q_ready`` +23.9 ps and the grant stage +67.1 ps at SS after global placement),
       first full run record (sign-off setup at SS with extracted parasitics, worst slack +6.7 ps in the strip
       revision and -0.9 ps at 4 endpoints of the base outline), release 1.0 record (sign-off under the release bars,
       setup at SS +3.9 ps in the base outline and +0.4 ps in the strip revision, ``q_ready`` output setup +45.6 and
       +48.7 ps, and every ``q_*``, ``r_*`` and ``m_*`` port group met at SS in both, as the integration notes give
       them)
     - closed (release 1.0; the strip revision's margin is 0.4 ps)
   * - DR-07
     - A ray with a negative x direction in an empty root cell was sent to x = 0x4000, which is still inside the
       cell. The next query gave a skip of 0, and the ray made no progress.
     - medium
     - The exit boundary is the first position outside the cell, one below its low edge for a negative direction
       and one above its high edge for a positive one. The product is rounded up.
     - skip property of the Python reference model (``make model-check``: advancing by ``r_skip`` leaves the cell,
       and the check catches the low-edge rule of the failing case and two other wrong boundary rules), bench run
       faces (its own face cases and the reference model's skip vectors)
     - closed
   * - DR-08
     - Leaf nodes (5,5,5) and (5,5,6) fell in one bank, because the bank bits ignored z. A group of lanes across a z
       boundary needed two cycles.
     - medium
     - The bank is {x ^ z, y ^ z} of the level's lowest coordinate bits, so every face neighbour lies in another
       bank.
     - bench run conflicts (beats of face neighbours in z, x and y, which fail on any retry)
     - closed
   * - DR-09
     - Two rays missing alternately on two nodes of one direct-mapped row evicted each other's fills without end.
     - medium
     - Each leaf row has a fresh bit, set by a fill and cleared by the first hit. A fill aimed at a fresh row of
       another node waits in the fill buffer for a bounded time (see DR-13).
     - lookup pipeline model (no retried ray of the two-ray scenario loses its word unseen), thrash check of the
       Python reference model (``make model-check``), bench run thrash (two rays on two nodes of one row, which
       fails when either goes longer than FRESH_WAIT + 4 L and the fabric delay between hits)
     - closed
   * - DR-10
     - A level-1 column of four stacked banks was 92.4 um tall with its halos, more than the 86 um row. The touch
       group's 4 um channel left no rows between its 2 um halos for the decoders and 840 pins.
     - medium
     - The level-1 banks form two columns of two facing a 10 um channel, and the touch channel is 12 um. Every
       channel keeps at least 6 um of rows. The core may be up to 1.1 times as wide as it is tall, so the 175 um row
       fits.
     - CI floorplan check (``make check-floorplan``: channels, halos, orientation, pin bands), which fails the
       broken case (``make check-floorplan-bad``), release 1.0 record (the target check and sign-off's placement and
       macro checks pass on both handed-over databases)
     - closed
   * - DR-11
     - A reset on every flop (9,700 in the estimate of the time) puts a gate in front of each D input, because
       ASAP7 has no flop with a synchronous reset. That is 4,000 to 8,000 cells and about 40 ps on every stage.
     - medium
     - Only control state is reset. Datapath registers are not.
     - trial synthesis record (58,999 cells and 12,327 flops at K = 4), four-state Icarus simulation (``make
       four-state``: no control output unknown after a reset of the minimum length), which fails with the reset
       held off (``make four-state-bad``)
     - closed
   * - DR-12
     - An axis-parallel ray has no finite reciprocal direction. Sending 0 made the skip 0, and the ray stalled in an
       empty root cell. Sending 0x7FFF made the skip 128 times too short.
     - medium
     - A reciprocal direction of 0 is reserved for a parallel axis, which is left out of the skip minimum. The binary
       points are fixed at 16.0 for the position, s7.8 for the reciprocal direction and 16.0 for the skip.
     - bench run faces (rays parallel to one, two and three axes, at every level)
     - closed
   * - DR-13
     - A fill waiting on a fresh row dropped ``q_ready`` after four cycles. That blocked the lookup that would clear
       the fresh bit, and with the age counted in lookups the block hung.
     - high
     - Only a fill that may write and lacks only a free bank counts the four-cycle wait. A wait on a fresh row is
       counted in clock cycles (64) and never drops ``q_ready``.
     - lookup pipeline model (``q_ready`` never low for more than W + 2 cycles), bench run thrash (fails when
       ``q_ready`` stays low for more than 100 cycles)
     - closed
   * - DR-14
     - Lanes that lost bank arbitration could be retried without bound, because the lower lanes always won.
     - medium
     - A live priority pointer moves to the first expired lane. A lane that is active in consecutive beats expires in
       at most seven of them in a row.
     - arbiter and retry-bound checks of the Python reference model (``make model-check``), bench run conflicts (a
       persistent conflict of three lanes, which fails when a lane expires in more than seven beats in a row)
     - closed
   * - DR-15
     - With no minimum reset length, a reset of one cycle left the fabric with five credits for four slots.
     - high
     - ``rst_n`` must stay low for at least 8 cycles. A transfer in a cycle in which ``rst_n`` is low is void.
     - the power-on reset of exactly 8 cycles that starts every bench run, bench run reset_random (six resets of
       8 cycles from random states, one of them during a credit pulse and one during a request transfer), bench run
       reset_mid
     - closed
   * - DR-16
     - Grants by leaf row let two nodes of one row (different tags) be granted together. Two touched bits were then
       due in one touch bank in one cycle, and the touch condition was undefined.
     - medium
     - Grants compare the full 15-bit leaf node ID. Only leaf hits (levels 0 and 1) set the touched bit.
     - bench run alias (two nodes of one row in every beat, both hit, and the touched bits checked by two drains)
     - closed
   * - DR-17
     - A fill arrived and waited in the fill buffer, held by a fresh row or a busy bank. A leaf invalidate then
       marked its entry stale and cleared the row. Only fills that held a bank were killed, so the waiting fill was
       later given a bank and written, and a beat accepted after the packet hit the word from before it.
     - high
     - A fill whose entry is stale is dropped at any time before it is written, including when it would be given a
       bank. Its entry and its slot are freed and its credit is returned (interface specification, section 7.4).
     - fill protocol model and lookup pipeline model (``make model``, and ``make model-counterexamples`` for the
       rule switched off), bench run invalidate (fills held behind a fresh word or a busy bank and released from -4
       to +4 cycles around the packet)
     - closed
   * - DR-18
     - A fill was given a leaf bank in the cycle in which the invalidate cleared the valid bits. The kill covered
       only the fills that held a bank before that cycle, so the fill was written after the clear and a later beat
       hit the old word.
     - high
     - The invalidate marks every pending entry stale in the cycle after it executes and clears the valid and fresh
       bits one cycle later, in its leaf access cycle. Every fill of a stale entry is dropped, and the clear
       overrides the write of one that already holds a bank (interface specification, sections 6 and 11).
     - lookup pipeline model, bench run invalidate (fills arriving and held fills released at every offset from -4
       to +4 cycles around the packet), bench run fills (its bank sweep fills each leaf row in one bank after an
       invalidate and probes all four banks, which fails on a stale hit, and kills the leaf valid-bit mutant that
       had survived)
     - closed
   * - DR-19
     - Two fills of different nodes of one row were given leaf banks in consecutive cycles. The second passed the
       fresh check before the first had set the fresh bit, and replaced the first word one cycle after its write,
       before any lookup had seen it.
     - medium
     - No fill is given a leaf bank while another fill of the same row holds one and is not yet written (interface
       specification, section 7.5).
     - lookup pipeline model, bench run thrash (two fills of one row arriving one to three cycles apart, in each
       leaf bank)
     - closed
   * - DR-20
     - A fill had waited most of its 64 cycles on the fresh bit of an older word of its row. Another fill then wrote
       the row, and the waiting fill's count ran out and it wrote at once over the new word, which no lookup had
       seen.
     - medium
     - The fresh wait counts from the later of the fill's arrival and the last fill write to its row, so every
       write to the row restarts it (interface specification, section 7.5).
     - lookup pipeline model, bench run thrash (three fills of one row, the third held behind the second word)
     - closed
   * - DR-21
     - A lookup hit read the old word of a row, and a fill wrote a new word there before the hit cleared the fresh
       bit. The hit then cleared the new word's bit, and a waiting fill of another node replaced the new word unseen.
     - medium
     - A hit clears the fresh bit only if no fill has written its row since the hit's leaf access (interface
       specification, section 7.5).
     - lookup pipeline model, bench run thrash (hits streamed on one node while another node of the row is
       written). The mutant that removes the reset of ``recent_valid``, the record of recent fill writes that this
       check reads, survives and is equivalent. The register only masks fresh-bit clears by hits, no lookup is
       accepted during the 128-cycle sweep after a reset, and three cycles after the reset ends it holds only values
       of ``fill_pending``, which is reset. ``make formal-mutant`` proves by k-induction that the block with that
       change gives the same leaf outputs from any state, with the SRAM read data free and equal in both copies, and
       ``make formal-mutant-bad`` fails on a change that is seen. Sign-off still counts the mutant as a survivor.
     - closed
   * - DR-22
     - The fabric left reset later than the block. The four credit pulses that follow the touch sweep reached a
       fabric still in reset and were lost. With all four lost no fill could return, and every leaf miss retried
       without end.
     - high
     - The fabric must count ``m_fill_credit`` pulses from the 128th cycle after ``rst_n`` rises at the latest,
       which is before the first pulse can come (interface specification, section 10).
     - fill protocol model, the fabric model of every bench run (a credit pulse before the 128th cycle after
       ``rst_n`` rises fails), bench runs reset_mid and reset_random
     - closed

3. Faults found after the review
================================

The faults below were found in the RTL by the first runs at K = 4, not in the plan. They are listed with the same
columns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - RF-01
     - At K = 4 the pending limit (W + 1) x K - 8 is 4, below the eight lanes of one beat. ``q_ready`` had no term
       for a captured beat that passed the limit alone. A smoke run accepted 60 full beats in 89 cycles, 5.39 lane
       steps a cycle against K = 4, and lanes expired.
     - high
     - A registered flag, set when a beat with more than four active lanes is captured, drops ``q_ready``. The
       same run then accepted 60 beats in 119 cycles (4.03 lane steps a cycle) with no expiry.
     - bench run workload (4.000 lane steps a cycle, and it fails on any retry), the scoreboard's ``q_ready`` check
       against the pending lane count in every bench run (``CHECK q_ready``)
     - closed
   * - RF-02
     - At K = 4, after a grant cycle with conflicts, the older beat still had seven lanes pending and ``q_ready``
       was high. The only term on that beat weighed it against the lanes of the captured beat.
     - medium
     - A term on the older beat alone drops ``q_ready`` while more than four of its lanes are pending.
     - the ``q_ready`` check against the pending lane count in every bench run, bench run conflicts
     - closed
   * - RF-03
     - In test mode the reset synchroniser is bypassed, and ``q_ready`` carried a term of the internal reset. It
       therefore followed ``rst_n`` within a cycle instead of changing at a clock edge.
     - medium
     - Release 1.0: ``q_ready`` is decoded from registers only, and reset sets the sweep flag at the next edge.
       That left ``q_ready`` high at the first reset edge, so release 1.1 restores the reset term (RV-01), and the
       interface specification now gives ``q_ready`` a combinational path from ``rst_n`` in test mode.
     - release 1.1: the check in every bench run that outputs change only at clock edges, which leaves out
       ``q_ready`` in test mode in a cycle in which ``rst_n`` changes, and bench run reset_ready
     - superseded by RV-01
   * - RF-04
     - Synthesis merged nodes of the ready decode with nodes of the arbiter, so the ``q_ready`` output path began at
       the priority pointer and passed 14 gates. After global placement it was 77.3 ps over its 400 ps output budget.
     - high
     - The ready decode is a module of its own (``svw_ready``) that synthesis keeps, so no logic is shared across it.
     - first placement record (``q_ready`` from -77.3 to +23.9 ps at SS), first full run record (at sign-off the
       strip revision meets setup at every endpoint, and the worst of the base outline's four failing endpoints is a
       query input path), release 1.0 record (``q_ready`` output setup +45.6 ps and +48.7 ps at sign-off)
     - closed
   * - RF-05
     - The one-bit result flags (``r_active``, ``r_resident``, ``r_retry``) and the request controls
       (``m_req_kind``, ``m_req_last``) were datapath registers behind clock gates with no reset, so they stayed
       unknown after reset until the first result beat or request.
     - medium
     - These 26 flops are reset and load under the same enables on the free clock. The other result and request
       fields are still datapath registers.
     - four-state Icarus simulation (``make four-state``), which fails with the reset held off
       (``make four-state-bad``)
     - closed
   * - RF-06
     - Two clock gates took their enable from an input port: the fill buffer's slot gates from ``m_fill_valid``, and
       the request register's gate from ``m_req_ready``. The tree clocks a gate about 100 to 200 ps ahead of its
       registers, so these paths had only part of their 366 ps port budget. After global routing
       ``m_fill_valid`` to a slot gate missed by 50.1 ps at SS, and the request gate by up to 71 ps.
     - high
     - The fill word is registered at the pins on the free clock and copied into its slot one cycle later, under
       the slot's existing gate, so no port drives a gate. A fill dropped on arrival still frees its entry in the
       arrival cycle. The request gate opens on a waiting request alone, and ``m_req_ready`` selects the load at the
       registers.
     - the eleven bench runs (unchanged ports and cycle timing) and sign-off's gate-level run of them, first full
       run record (worst setup slack at sign-off -0.9 ps in the base outline, on a query input path, and +6.7 ps
       in the strip revision, against -50.1 ps at ``m_fill_valid`` after global routing before the fix), release
       1.0 record (``m_*`` inputs +20.4 and +16.2 ps at SS, and setup met at every endpoint of both levels)
     - closed

4. Review of the release 1.1 change
===================================

Release 1.1 adds a reset term to the acceptance decode, as a functional ECO on the routed databases of both levels.
The change was reviewed under the rules of section 1 by a reader who had only the requirements, the Banderole-SVW
interface specification, the implementation plan and the RTL patch. Its findings are listed below with the same
columns. Figures come from the sign-off runs of the trial ECO (Run record: q_ready reset ECO).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 23 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - State
   * - RV-01
     - Release 1.0 left ``q_ready`` high at the first edge at which the internal reset acts (edge 3 after the fall,
       edge 1 in test mode), because the sweep flag that holds it low is set only at that edge. A beat accepted
       there went into logic in reset. The bench found it at 3 of 4 resets in each mode.
     - high
     - The decode is ANDed with the active-low internal reset, and the acceptance term inside the block reads the
       same gate, so no beat is accepted at an edge at which the internal reset is asserted.
     - bench run reset_ready, which fails on the release 1.0 RTL (``make bench-ready-v10``) and passes on the
       patched copy, in RTL and in sign-off's gate-level runs of both ECO netlists
     - closed
   * - RV-02
     - The second synchroniser stage now starts a path to ``q_ready``, so it joins the port registers, whose clock
       arrivals the tree was not built to hold. With port skew at 42.5 and 40.6 ps against 44.4 ps, an arrival
       10 ps past the latest port register would fail the clock check.
     - high
     - None needed. The stage shares a clock leaf with the first stage, which is already a port register on
       ``rst_n``. Port skew stays at 42.4 and 40.6 ps. The mean arrival of the port registers moved 0.5 ps
       earlier in the base outline, which took the hold slack of its worst input path from +0.9 to +0.2 ps.
     - sign-off check ``clocks`` and ``slack`` on both ECO levels
     - closed, with the thinner hold margin listed in the README
   * - RV-03
     - A branch taken straight from the bypass gate's output to the decode runs up to 200 um from the synchroniser
       by the south pins to the ``q_ready`` cone, misses the ``q_ready`` budget by 8 ps at that length, and adds
       up to 190 ps to every reset path of the block.
     - medium
     - The ECO script taps the net of the reset buffer tree with a pin nearest the decode gate and at most 24
       loads (9.3 um away with 3 loads in the base outline, 3.0 um with 8 loads in the strip revision), so the
       bypass gate's output keeps its loads.
     - sign-off check ``slack`` on both ECO levels, and the path through the reset term in the ECO record
     - closed
   * - RV-04
     - Equivalence holds ``test_mode`` at 0. A gate fed from the second stage's own output instead of the bypass
       gate would pass it, and in test mode would again accept a beat at the edge at which ``rst_n`` resets the
       block. The strip revision's ECO netlist was also no longer compared with the base outline's.
     - medium
     - The script finds the tap by query from the bypass gate's output through the buffer tree, and each level's
       ECO netlist is proved equal to the one resynthesised netlist of the patched RTL, which makes the two ECO
       netlists equivalent in the functional mode. Test mode is covered by simulation.
     - sign-off check ``equiv`` on both ECO levels, and the test-mode half of bench run reset_ready in sign-off's
       gate-level runs of both ECO netlists
     - closed
   * - RV-05
     - The plan still said that ``q_ready`` has no reset term and that the first-edge case stays as built, and the
       interface specification, section 3.1, still said that ``q_ready`` comes from registered state only.
     - medium
     - Plan sections 1, 2.1 and 5.1 and interface specification section 3.1 describe the reset term and the
       test-mode path.
     - bench run reset_ready, written from the interface specification, section 10
     - closed
   * - RV-06
     - The interface specification asks the fabric to keep ``m_fill_valid`` low while ``rst_n`` is low. A fabric
       that synchronises its own reset can still send a fill at the edges after the fall. The block resets its
       fill buffer and credit count, so nothing is kept, but the case is not simulated.
     - low
     - None in this release, which changes only ``q_ready``.
     - none
     - open
   * - RV-07
     - In section 10 the letter L named the last low edge in test mode, and L is also the latency. The row of the
       reset phase read "the second edge after ``rst_n`` rises", which is not R + 1 when the first stage misses
       the rise.
     - low
     - The last low edge is T, and the reset phase is given as edges 3 to R + 1, with R the edge at which the first
       stage first samples ``rst_n`` high.
     - bench run reset_ready, whose edges are counted from R
     - closed
   * - RV-08
     - The test-mode paragraph held only with ``scan_en`` low, and ``q_ready`` can't be low at an edge that
       ``rst_n`` falls just before, inside its path delay.
     - low
     - The paragraph is stated for ``test_mode`` high and ``scan_en`` low, with ``rst_n`` meeting the outside
       delay of section 3.2 at the edges it names.
     - test-mode half of bench run reset_ready (``scan_en`` low, ``rst_n`` changing mid-cycle)
     - closed
