.. ============================================================================
.. models.rst  Banderole-SVW fill protocol models
.. ============================================================================

==================================
Banderole-SVW fill protocol models
==================================

1. Design
=========

The fill protocol and the lookup pipeline that reads and writes it are checked by two explicit-state Murphi models,
compiled by Rumur into C verifiers. ``fill_protocol.m`` holds the messages between the block and the fill fabric.
``lookup_pipeline.m`` holds the leaf lookup pipeline cycle by cycle, with the fill buffer, the pending-fill table and
the fabric behind it. Both are sized to the smallest case in which requests collide: two pending-fill entries, two
fill-buffer slots and credits, and two leaf nodes that share one leaf row of one bank.

Every rule that a model found missing from the Banderole-SVW interface specification is held in a boolean constant of
the model, set true. Setting one false brings back the rule as the specification words it, and the model then fails
with the counterexample listed in section 5. ``make model`` checks both models as committed. ``make
model-counterexamples`` builds each variant with one switch set false and fails unless every variant gives its
counterexample. The traces are left in ``build/murphi/broken``.

2. Fill protocol model
======================

2.1 Contents
------------

The model has no clock. Each rule is one event at one end of the memory port, and the checker tries every order of
events. The state is listed below.

=====================  ===================================================================================
State                  Content
=====================  ===================================================================================
pending-fill table     2 entries: node, stale bit, phase (queued, taken by the fabric, fill buffered)
fill buffer            2 slots: tag, word, word read before the last invalidate, arrival order, wait ended, bank
leaf row               valid, fresh, node, word, word read before the last invalidate
missed lookup          1 lookup read as a miss and not yet classified
credits                credits owed by the block, credits held by the fabric
fabric                 1 request per tag, with the word it read
reset                  ``rst_n`` level, phase of each end, 2 resets per run
=====================  ===================================================================================

Lookups hit at once and clear the fresh bit. A miss is classified by a later event, so a fill of the same node can be
written between the read and the classification, and the node can be requested a second time. The fresh wait ends
at an arbitrary event after a fill starts waiting on a fresh row. A leaf invalidate is one event, in which memory
changes and the block clears the row, marks every entry stale and kills every fill that holds a bank. Each end enters
and leaves reset at its own time while ``rst_n`` is low or high, and every transfer while ``rst_n`` is low is void at
the receiver. A fill or credit that reaches an end in a phase that does not expect it is an error.

2.2 Properties
--------------

The properties below are checked in every reachable state. The liveness properties are checked in the sense of
Rumur, so from every reachable state a state that meets them must be reachable. They are judged only after the last
reset of a run, because a reset would meet them trivially.

==================================================  =============================================================
Property                                            Kind
==================================================  =============================================================
credits owed, credits held and used slots sum to 2  invariant, while both ends are out of reset
fabric holds a request exactly for taken entries    invariant, one fill per request
at most one entry per node                          invariant
no fill without a free slot or a taken entry        error at the fill event
no credit pulse above the slot count                error at the credit event
no credit pulse or fill into an end in reset        error at the event
no hit on a word read before the last invalidate    error at the lookup
no hit on a word of another node                    error at the lookup
each node can be hit with current data              liveness
block can settle with every credit at the fabric    liveness
==================================================  =============================================================

3. Lookup pipeline model
========================

3.1 Cycle plan
--------------

One rule firing is one clock cycle. The stages follow the issue window and leaf stages of the specification, with one
leaf bank, a grant width K = 2, W = 2 and three lanes. Lanes 0 and 1 each carry one ray, which looks up node 0 or node
1 respectively and has at most one step in flight. Lane 2 looks up a node in another row of the same bank and only
occupies the bank. The work of each cycle is listed below, for a lane granted in cycle g.

=========  =======================================================================================================
Cycle      Work in the model
=========  =======================================================================================================
0          beat captured, ``q_ready`` for the next cycle from registered state only
g          oldest-first grant with the priority pointer, leaf invalidate executed when oldest, fill given a free
           bank, expiry and pointer move in cycle W
g+1        group registered
g+2        leaf access: row read, fill write, invalidate clear, stale marking and kill
g+3        result to the ray (retry or hit)
g+5        classification: fresh bit cleared on a hit, pending entry allocated on a miss
=========  =======================================================================================================

The fabric takes every request in the cycle after it is queued, holds up to one credit per slot, and may return any
outstanding fill in any cycle. The block returns one credit pulse a cycle. A retried ray is sent again in the first
cycle in which ``q_ready`` is high. A ray that hit may send its next step in any cycle.

3.2 Scenarios
-------------

The model has two start states, so one run covers both scenarios below.

=================  =======================================================================================
Scenario           Traffic
=================  =======================================================================================
two rays           lanes 0 and 1 only, with leaf invalidate packets in any cycle
crowded            lanes 0, 1 and 2 without configuration packets, so the bank is busy long enough for the
                   four-cycle fill wait and for expiries
=================  =======================================================================================

3.3 Properties
--------------

The properties below are checked in every cycle. A word is seen when a lookup hit read it at the leaf access stage.

=========  =======================================================================================
Scenario   Property
=========  =======================================================================================
both       credits owed, credits held and used slots sum to 2
both       fabric holds a request exactly for taken entries
both       a valid row holds the word of its own node (ownership)
both       no hit on a word read before an invalidate older than the beat (data)
both       a node is read in acceptance order (order)
both       no lane is granted ahead of an older configuration packet (order)
both       no word is replaced unseen by another node within FRESH_WAIT cycles of its write
two rays   no retried ray loses its word unseen (progress, see 3.4)
both       ``q_ready`` is never low for more than W + 2 cycles (deadlock)
both       no fill without a free slot or a taken entry
=========  =======================================================================================

The bound of W + 2 cycles is tight in the model, which fails with a bound of W + 1.

3.4 Scaling and forward progress
--------------------------------

``FRESH_WAIT`` is 3 in the model instead of 64, and the ray sees its result in cycle g+3 instead of cycle L = 12. The
remainder of the latency and the sequencer's turnaround are therefore left out of the model's round trip, and count
against ``FRESH_WAIT`` in the design. In the model a retried ray never loses its word with ``FRESH_WAIT`` of 2 or
more, and loses it with 1.

The bound for the design is derived as follows. A lane whose last miss reads the row in cycle w-1, just before its
node's word is written in cycle w, was accepted at edge a with a + g + 2 = w - 1, so its result beat is at edge
a + 12, at most w + 8. A fill of another node that waits on the fresh bit counts its 64 cycles from cycle w + 1, is
given a bank in cycle w + 65 at the earliest and writes in cycle w + 67. The lane reads the word first if it is
granted by cycle w + 65, which holds when its step is accepted again within FRESH_WAIT - L + 3 = 55 cycles of its
result beat and is granted at that attempt. Each expiry in between costs a full round trip, so no bound of this kind
holds for a lane that expires (section 6).

4. Decisions
============

The specification leaves the points below open. The models take the choice shown.

=============================================  ====================================================================
Point                                          Choice in the models
=============================================  ====================================================================
cycle of stale marking and kill                the leaf access cycle of the invalidate packet, with the clear
cycle of the fresh-bit clear by a hit          classification (g+5)
fresh wait count                               cycles in which the fill is held back by a fresh bit only
what holds ``q_ready`` low                     a fill that may write and has waited four cycles, released while a
                                               fresh bit holds it back
stale entries and new misses                   a stale entry still counts as pending, so its node is not requested
                                               again until the stale fill returns
second request of a node                       allowed when the miss is classified after the node's fill is written
invalidate and data                            memory changes before the packet is sent, the fabric reads memory
                                               when it takes the request
=============================================  ====================================================================

5. Rules added
==============

Each rule below was missing, or worded so that its cycle was open, and each switch restores the specification's
wording. The section numbers refer to the Banderole-SVW interface specification.

=========================  =========  =================================================  ==================================================
Switch                     Model      Rule                                               Counterexample without it
=========================  =========  =================================================  ==================================================
STALE_CHECK_AT_BANK        both       a fill whose entry became stale while it waits     a fill that arrived before the clear is written
                                      in the fill buffer is dropped when it would be     after it, and a beat accepted after the packet
                                      given a bank (7.4)                                 hits the old word
KILL_IN_CLEAR_CYCLE        pipeline   the kill also covers a fill given a bank in the    the fill given a bank in the clear cycle writes
                                      clear cycle itself (6, 11)                         two cycles later, and a later beat hits the old
                                                                                         word
ONE_FILL_PER_ROW           pipeline   no fill is given a bank while another fill of the  the second fill passes the fresh check before
                                      same row holds one and is not yet written (7.5)    the first has set the bit, and replaces that
                                                                                         word one cycle after its write
WAIT_RESTARTS_ON_WRITE     pipeline   the fresh wait restarts when the row is written    a fill that waited on an older word writes at
                                      (7.5)                                              once over the new word
HIT_CLEAR_CHECKS_WRITE     pipeline   a hit clears the fresh bit only if no fill has     a hit that read the previous word clears the bit
                                      written its row since its leaf access (7.5)        of the new word, which is then replaced unseen
FABRIC_READY_IN_SWEEP      protocol   the fabric counts credit pulses from the end of    the first credit pulses reach a fabric still in
                                      the touch sweep at the latest (10)                 reset and are lost
=========================  =========  =================================================  ==================================================

6. Other results
================

The runs below were made once with a changed constant and are not part of ``make model``.

* With W = 3 and configuration packets among crowded traffic, a lane of a beat accepted after a configuration packet
  is granted together with an older beat's lane on the same node, before the packet executes. At W = 2 the packet is
  always the oldest beat by its second cycle, so this cannot occur.
* When a fill that has held ``q_ready`` low keeps holding it after a fresh bit stops it, no lookup can clear the bit,
  and ``q_ready`` stays low until the fresh wait ends (64 cycles in the design).
* With lane 2 in the traffic, a retried ray can lose its word unseen. Its resent lane expires once behind lane 2, and
  the waiting fill of the other node reaches ``FRESH_WAIT`` before the next attempt reads the row. The fresh bit
  therefore guarantees that every written word is hit once or kept ``FRESH_WAIT`` cycles, and not that the lane that
  asked for it sees it.

7. Limits
=========

The models leave out the items below.

* Level-1 and root-mask writes, the touch bits and the drain, and the result alignment buffer. The result timing is
  fixed and holds no protocol state.
* Back-pressure on the request port. The fabric takes every request a cycle after it is queued, which gives the
  earliest memory read and so the oldest data.
* More than one bank, more than two nodes a row, and K, W and lane counts of the design.
* Reset in the pipeline model. Reset is in the fill protocol model only.
* The data check saturates at one invalidate, so a hit by a beat that two invalidates have since passed is not
  compared. Such a hit would fail in the run without the second invalidate.
* Liveness in the pipeline model. Progress is checked there by the bounds of section 3.3.

8. Results
==========

The results of ``make model`` with Rumur 2025.02.02 (Debian package ``rumur``) and two threads are given below.

=================  ===========  ============  ========  ==========
Model              States       Bytes/state   Time      Result
=================  ===========  ============  ========  ==========
fill_protocol      45,855       11            1 s       no error
lookup_pipeline    5,464,681    29            120 s     no error
=================  ===========  ============  ========  ==========

``make model`` fails when a model reports an error or runs past 300 s. ``make model-counterexamples`` takes about
30 s.
