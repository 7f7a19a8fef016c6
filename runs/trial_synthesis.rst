.. ============================================================================
.. trial_synthesis.rst  Trial synthesis and the choice of K
.. ============================================================================

===========================================
Run record: trial synthesis and choice of K
===========================================

1. Run
======

The full RTL at commit 6289260 was synthesised with Yosys (read_slang, synth, dfflibmap and abc -D 888 onto the ASAP7
LVT slow-corner Liberty, macros as black boxes) three times, with ``ISSUE_WIDTH`` set to 4, 5 and 6 in a scratch copy of
the package. K = 5 was run with W = 3 and L = 13, as the window rule requires. Counts are mapped cells before scan,
clock tree and repair.

2. Result
=========

The totals of the three runs are listed below.

====  ====  ==========  =======  ==============
K     W     cells       flops    area (um2)
====  ====  ==========  =======  ==============
4     2     58,999      12,327   8,481
5     3     67,756      13,408   9,553
6     2     76,813      14,491   10,620
====  ====  ==========  =======  ==============

Each lane slot costs about 8,900 cells, of which the skip unit (three 15 x 16 multiplies) is about 4,000, the lane
unit about 1,300 and the rest the slot pipeline, crossbar, root select and result alignment. The largest parts that
do not scale with K are the query unit (about 13,000 cells at K = 6), the leaf unit with its 2,048 valid and fresh
flops (about 11,300) and the root masks (about 5,000).

The per-unit split at K = 6 from the same mapping is given below.

====================  ========  ======
unit                  cells     flops
====================  ========  ======
svw_skip (6 copies)   24,259    1,506
svw_query             13,275    3,008
svw_leaf              11,310    2,654
svw_lane (6 copies)   7,673     1,164
svw_root              5,078     512
svw_result            4,955     1,407
svw_fill              3,567     669
svw (slot pipeline)   3,234     3,150
svw_l1                2,446     203
svw_touch             1,238     84
others                661       91
====================  ========  ======

3. Decision
===========

The sizing rule sets ``ISSUE_WIDTH`` within 4 to 8 to come nearest 50,000 cells, so K = 4 with W = 2 and L = 12.
The block then sustains four lane steps a cycle with conflict-free beats, accepting one full beat in every two cycles.
The locked throughput goal of 6.0 lane steps a cycle was set for the planned K = 6 and is listed as open in the
pending list, because it no longer follows K.

Running the design at K = 4 showed a fault of the acceptance rule that K = 6 hides. The pending limit
(W + 1) x K - 8 is then 4, below the eight lanes of one beat, and ``q_ready`` had no term for a captured beat that
passes the limit alone. A smoke run accepted 60 beats in 89 cycles (5.39 lane steps a cycle, with expired lanes).
With the term added, the same run accepts 60 beats in 119 cycles (4.03 lane steps a cycle) with no expiry.
