.. ============================================================================
.. first_back_end.rst  First clock tree and global route of both outlines
.. ============================================================================

==================================================================
Run record: first clock tree and global route of svw and svw_strip
==================================================================

1. Runs
=======

The base outline (``make final``) and the strip revision (``make final LEVEL=svw_strip``, reading the base's
scan-inserted netlist ``3_scan.v`` without synthesis or stitching) were taken through the clock tree and global routing
on 8 threads, on the RTL of commit 1696d46. The SRAM clock pins were taken off the clock net before the tree and each
macro was given its own buffer after it, fed from the ungated tree next to the nearest clock gate, so that the macros
are clocked at about 160 ps against 300 to 460 ps at the flops. Both runs were still in detailed routing when this
record was written, so no DRC count, final timing or GDS exists.

2. Figures
==========

The figures at each stage are listed below, from the flow's own reports at the slow corner (setup) and fast corner
(hold).

======================================  ========================  ========================
Stage                                   svw                       svw_strip
======================================  ========================  ========================
clock tree, setup WNS / TNS             -58.5 ps / -5.26 ns       -20.5 ps / -0.067 ns
clock tree, hold WNS                    -0.2 ps                   +4.5 ps
hold buffers after the tree             11,762                    9,521
global route, setup WNS / TNS           -50.1 ps / -0.34 ns       -24.2 ps / -0.082 ns
global route, failing endpoints         55                        4
global route overflow                   0 (19.9% use)             0 (22.5% use)
antenna violations                      0                         not read
utilization                             49.0% before the tree     55.2% before the tree
detailed route, first iteration         32,652 violations         running
======================================  ========================  ========================

3. Diagnosis
============

The worst setup paths end at clock-gate enables. The gates' clock pins arrive about 200 ps before the mean of the
registers, so an enable that comes from an input port, such as ``m_fill_valid`` through an AND3 to the fill unit's
data gate, has about 170 ps of its 366 ps port budget left, and the memory port's request gate misses by 50 to 71 ps.
The fix is in the RTL (an enable from a register) or in the placement of the gates near their registers.

Hold repair inserted about 12,400 buffers in the base, six times the plan's 2,000. Most are on scan inputs (SI), whose
shift paths are flop to flop with no logic, and on paths from gated to ungated registers, whose skew reaches 250 ps.
Lockup-free chains ordered by placement and a tree that balances the gated branches are the next changes to try.

Not checked: final timing, DRC, IR drop, hand-off views and the pin comparison of the routed databases. The pin
comparison passed on the two floorplans (803 west, 425 east, 20 south and 219 north pins).
