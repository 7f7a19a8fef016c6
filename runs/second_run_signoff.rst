.. ============================================================================
.. second_run_signoff.rst  Sign-off of the second full run's base outline, and its ECO
.. ============================================================================

=======================================================================
Run record: sign-off of the second full run's base outline, and its ECO
=======================================================================

1. Runs
=======

The base outline of the second full run (second full run record; RTL of commit 574d60f, flow of commit 2563d42,
routed to zero router violations) was taken through the sign-off command in full, before any ECO, on 8 threads. The
configuration was the base outline's own, with its two database paths pointed at the routed database of the flow
(``base/6_final.odb`` and ``.gds``) in place of the ECO's, in a scratch copy outside the repository. That run was not
recorded: its ``record`` check fails for that reason alone, and it stands as a measurement, not as sign-off. It took
39 minutes (2,318 s), with the single-thread probes of section 2 running beside it.

The ECO stage was then changed three times on this database (section 3), and its third form was run.

2. Sign-off of the routed base, before the ECO
==============================================

All checks ran to their verdicts. The command ended ``SIGNOFF FAIL`` with 26 checks passed and three failed:
``clocks``, ``electrical`` and ``record``.

=====================================  =============================  ==============================================
Figure                                 first full run                 second full run, routed base
=====================================  =============================  ==============================================
setup slack, func, SS                  -0.9 ps (4 endpoints)          +12.1 ps
hold slack, func, FF                   -2.5 ps (5 endpoints)          +0.4 ps
hold slack, shift, all corners         -44.4 ps (rst_n)               +0.4 ps
clock slew at TT (limit 60 ps)         80.0 ps                        49.6 ps
clock skew, all flops, SS              126 ps                         125.8 ps
mean clock arrival, SS                 n/a                            365.3 ps
port-register skew, SS (limit 44.4)    44.95 ps, 3 of 1,905 over      82.2 ps, 33 of 1,907 over
port-register skew, TT and FF          met                            61.5 ps and 49.8 ps, 12 of 1,907 over
pin slew at SS (limit 200 ps)          41 pins over, worst 240.9 ps   24 pins over, worst 210.6 ps
fanout (limit 32)                      34 on the scan enable tree     met
port buffers                           met                            8 scan_out ports meet logic with no buffer
DRC beyond a stock block               27 (M6.W.2)                    0
register correspondence (rtl)          10,205 of 12,166 matched       pass
routing, LVS, equivalence, IR, power   pass                           pass
static IR drop                         1.90%                          2.18% (15.3 mV)
power at the workload, TT              112.8 mW                       112.6 mW (72.5 mW macros)
mutants, control                       28 of 30, 20 of 20             29 of 30, 20 of 20
cells placed, utilization              86,018, 51.6%                  81,064, 51.8%
=====================================  =============================  ==============================================

The fixes of the second full run closed DRC, register correspondence, setup, hold, fanout and the clock-pin slew. The
misses left are:

- **Pin slew at SS** (24 pins on five nets): four flop outputs with six to nine loads each, ``QN`` of
  ``u_query.age1_step[614]``, ``u_fill.g_node[1].row[4]`` and ``u_query.config_recent_mask[56]`` (SDFHx1) and of
  ``u_query.age0_step[587]`` (SDFHx2), each also feeding the next flop's scan input, and the wire from
  ``macro_clock_feed_11`` (BUFx12) to ``macro_clock_buffer_11`` (205.5 ps).
- **Port buffers**: the stitcher ends each chain on a flop beside its ``scan_out`` pin and ties the pin to that flop's
  output, which also feeds its functional loads, so the eight ``scan_out`` ports meet logic with no buffer between.
- **Port-register skew**: 33 port registers reach the clock up to 82 ps after the port registers' mean at SS, against
  44.4 ps. The latest are ``u_query.age0_step[6xx]`` and ``[7xx]`` below the age-0 payload gates, on the leaves that
  the tree step split (``clock_leaf_buffer_4``, ``_5``, ``_8``) or restrung as far leaves (``clock_far_buffer_1``,
  ``_3``). An own probe (flop clock arrivals with the flow's extraction) read them 54 to 87 ps after the mean of
  1,336 port registers that it found. Each such leaf adds one buffer stage and its wire to the branch, and the gate
  balancing of the tree step works on the mean of the gate's flops, which hides a late minority. This is a fault
  of the tree step (flow/lib/cts_post.tcl), to be fixed there; the ECO does not touch the tree.

Hold at FF is met by 0.4 ps only, so the ECO's hold margin of 5 ps is kept.

3. ECO stage
============

Three forms of the ECO stage were run on this database.

===  ===============================================  =========================================================
No.  ECO form                                         outcome
===  ===============================================  =========================================================
1    repair_design, setup and hold repair; nets of    34 cells changed, 68 nets and 562 nets of 241 cells beside
     every cell beside a changed one rerouted         them rerouted; 2,822 router violations after the first
     (second full run)                                pass; stopped
2    the same, with only the changed nets rerouted    1,057 violations after the first pass and 721 after the
     (commit 547a99b)                                 second, 718 of them spacing on M1 and M2 that did not
                                                      fall; stopped after 1 h 49 min
3    drivers of slew misses sized up first, then      see below
     repair_design for what is left; buffers at
     output ports that meet logic; threshold-voltage
     swaps keep their wires; kept wires that cross a
     changed cell on M1 to M2 rerouted (commit        changed 23 cells (five sized, two upsized and three
     ac0f6c6)                                         threshold swaps by setup repair, eight hold buffers,
                                                      eight port buffers) and rerouted 63 nets and 28 crossing
                                                      ones; 990 violations after the first pass, again 260
                                                      spacing markers on M1 and 464 on M2; stopped in its
                                                      second pass
===  ===============================================  =========================================================

After the second form, an own probe found 69 wire shapes of other nets on M2 over the 34 changed cells, where new pins
need their access, and the third form reroutes such nets with the changed ones. The spacing markers on M1 and M2 came
out the same in number, so they do not come from the changed cells. On this database its sizing pass took the three SDFHx1 flops to SDFHx2, the SDFHx2 to SDFHx3 and the macro clock
feed from BUFx12 to BUFx24, which mended every slew miss in the flow's own view, so repair_design added no buffer.

The markers were then read: the third form's placed database was routed alone for two passes with the router's report
written (1 h 31 min on 8 threads). Of its 732 markers, 718 are spacing on M1 and M2, and 717 involve a clock net, in
635 cases against VDD or VSS. They are the gated clocks' upper nets (``clknet_0_u_query.g_payload[k].u_gate_ageN``),
which carry the tree builder's non-default rule of double spacing; the router holds their wires to that rule against
the rails and does not mend them. The ECO stage now takes the rule off every net before its route (commit 5af83a5);
the wires keep the spacing they were routed with.

That fourth form took the rule off 237 clock nets. Its router's first pass ended with 288 violations (none on M1, 6
spacing on M2), against 990 for the third form, and took 17 min 52 s (2 h 10 min of CPU) against 42 min 34 s
(5 h 24 min). The rule therefore also explains most of the slow passes: the tree builder gives every gate's subtree
its own rule (116 rules on this block), and the router spends most of its time holding those nets to them. Building
the tree without the rule (or taking it off before the route) is the next full run's first change.

The fourth form's route reached 0 violations after four passes (288, 14, 7, 0) in 37 min 29 s on 8 threads, peak
32.5 GB, but the stage stopped on unrouted nets. The port buffers' new nets had been made before the incremental
global route started, so they got no guides and the detailed route left them open; the routed database was not
written. The fifth form (commit 4e41c3d) starts the incremental global route before the first edit, stops before
the route on any net without wires or guides, and writes an unrouted result for reading. It was started at 22:11: every net had
guides, the route reached 0 violations in four passes (269, 13, 7, 0), and the stage wrote its filled database
(``eco/6_1_fill.odb``); the final report and GDS were being written when this record was made, and sign-off of this
database has not been run.

Every pass of the detailed router over this database takes 43 to 46 minutes on 8 threads, whatever the size of the
change: the router reads the guides of all nets and assigns tracks to all of them before its first pass (393,595
vertical and 288,393 horizontal wires, against 393,590 and 288,392 in the base's own route), and each of its first
passes visits the whole die. An ECO of this block therefore costs at least one hour.

4. Fixes at the cause, tried for the next full run
=================================================

Three changes were written on the branch ``next-run`` (commit 4cc4e96), outside the flow that built this run:

- a slew margin of 10% in the flow's repair (``SLEW_MARGIN``), for the five nets;
- a buffer of its own between each chain's last flop and its ``scan_out`` port, made by the stitcher;
- a pass of the tree step that moves the buffer of a leaf carrying a late port register up its own branch, never
  above its clock gate.

Only the third was run, through the tree stage alone on a copy of this run's placed database (4 threads):

.. code-block:: text

   [INFO FLW-0971] 1867 port registers, mean clock arrival 439.1 ps, 29 leaves with one over 25 ps
   [INFO FLW-0973] Port registers: 6 leaf buffers moved, worst now 55.1 ps from the mean, 273 over 25 ps

It found 1,867 port registers (sign-off counts 1,907) but left 273 of them more than 25 ps from their mean, worst
55.1 ps in the flow's estimate. The count before the pass was not printed, so its gain is not known. A moved buffer
loads the gate's upper net, which delays every other leaf below it, and the pass does not count that. It is not in
the flow.
