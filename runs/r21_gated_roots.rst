.. ----------------------------------------------------------------------------
.. r21_gated_roots.rst : cloned gated roots and the routed repair's restart
.. ----------------------------------------------------------------------------

====================================================
R21 Cloned gated roots, routed repair restarted
====================================================

1. Run
======

R21 is the second attempt on the ``clk`` register spread that E20 missed
under the kit update (117.6 ps at SS against the plan's 116.3 ps). It began
as ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
d5eac8f, with ``build/`` empty, 8 threads for every flow step and 14 for
detailed routing. Against R20 its flow changes one thing, the cloned gated
roots of the tree stage (section 2).

The run stopped in the routed repair with GRT-0703 (section 4). Commit
cad5cd5 changes that stage, and the same build folder was taken on from
it by ``make views``, so every stage up to the detailed routing is the
clean run's. The two levels were then signed off by hand in the order that
``make signoff`` uses, the ECO beside the frozen design's sign-off, without
``--record``. R21 is therefore not a recorded run: ``runs/signoff.csv``
still holds R20's figures.

2. Register spread: cause and fix
=================================

The latest registers of R20 were the tail groups of the queue table. The
plan's measure (every register, midway between early and late) was taken
on R20's saved databases at each stage, and those groups came out 20 to
34 ps later against the mean once routed than on the tree stage's
estimate, while the mean itself stayed within 0.1 ps:

=============================================  ========  ========  ==========
Group, against the ``clk`` mean at SS          Tree      Routed    Kit update
=============================================  ========  ========  ==========
Queue 12, tail registers                       +22.3 ps  +56.4 ps  +60.7 ps
Queue 36, tail registers                       +15.5 ps  +47.2 ps  +52.4 ps
Queue 1, tail registers                        +15.0 ps  +45.0 ps  +48.9 ps
Queue 4, tail registers                        +28.1 ps  +50.1 ps  +52.3 ps
=============================================  ========  ========  ==========

Each of the tree stage's leaf splits hangs its far half on the net that fed
the leaf, and behind a clock gate that net is the group's root. The tail
gates thus drove 10 to 18 leaf buffers from one ``BUFx12`` in the middle of
a band up to 140 um wide (40 roots over 100 um). Queue 12's root spans
130 um, was routed at 240 um on M4 to M7, and read 57.7 fF against 38.3 fF
on the estimate. Its ``BUFx12`` then had 74.4 ps of output slew at SS, and
the leaf buffer behind it took 79.8 ps against 49.3 ps on the estimate.

The tree stage now clones such a root: a gated root over 80 um that drives
eight buffers or more gets a second buffer of its cell beside it, on the
gate's output, and that buffer takes the half of the leaf buffers beyond
the median of their box's longer side. In R21 it cloned 40 of the 511
gated roots (``logs/4_1_tree.log``), and the stage otherwise took the same
choices as R20 (the same SRAM tap nets, and the same eight ``aclk`` stages with
one ``BUFx2``).

The plan's measure on each level is listed in the following table. The
global-route figures use the router's parasitics, and the routed ones the
extraction of the detailed routes before the routed repair
(``5_route.odb`` with ``5_3_route.spef``). The tree stage's figures are
taken on ``4_cts.odb``.

=================================  ==========  ==========  ==========  ==========
``clk`` at SS                      R20 spread  R20 max     R21 spread  R21 max
=================================  ==========  ==========  ==========  ==========
Tree stage, estimate               88.2 ps     401.5 ps    86.5 ps     399.8 ps
Global route                       96.9 ps     418.2 ps    95.6 ps     416.6 ps
Detailed route, extraction         109.9 ps    413.8 ps    99.2 ps     403.9 ps
=================================  ==========  ==========  ==========  ==========

At global route R21's latest registers were consumer 7's, 38 ps later than
in R20, because the router put 109 um of their branch net
(``clknet_2_3__leaf_clk_regs``) on M2 and M3, although clocks are given M4
to M7. A plain ``global_route`` on R21's tree database did the same, so the
incremental routing after the repair is not the cause. The detailed router
did not keep it, and once routed the latest registers were a broad group at
402 to 404 ps (queue 10's tail, consumer 4's tail metadata, the head write
level). The earliest sinks are still the descriptor SRAMs of banks 0 and 1
and bank 2's free-list cache (304.7 to 309.2 ps).

Routed clock wiring is not where the estimate puts it either: in R20's
final database 23.4 mm of the 69.0 mm of clock wire lies on M2 and M3,
whose resistance is 2.4 and 1.9 times that of M5, the layer that the
estimate assumes. The leaf nets, which the router treats as signals, carry
most of it.

3. ``aclk`` balance
===================

The ``aclk`` chain is R20's. On the routed extraction before the repair,
``aclk`` is 8.1 ps behind ``clk`` at SS and 1.1 ps ahead at FF, against
6.2 and 1.9 ps in R20. The ``clk`` mean came out 0.9 ps earlier and the
``aclk`` mean 1.0 ps later than in R20 at that point, while the tree stage
read the same gap as in R20 (11.7 ps behind at SS, 2.4 ps at FF, on
``4_cts.odb``), so the prediction from R19's moves is off by 1.9 ps more
at SS than in R20.

4. Routed repair: GRT-0703
==========================

The routed repair stopped in its setup repair, 51 endpoints into the
``func`` mode, on a buffer move:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: route_repair.tcl, 103 GRT-0703

The stage opened the incremental global router before the repair, so that
it routed the changed nets as the resizer made them. Run again from the
same database with the router closed, the same repair finished (+42.9 ps
in ``func``). Opened only after the repair, with each changed net
disconnected from one pin and connected again, the incremental router left
209 changed nets, all of them new, without a guide; a new check after
global routing stops the stage on such a net, and it did. Commit cad5cd5
therefore repairs without the incremental router and routes the whole
design globally once the changed nets have lost their wires. The detailed
router keeps every wire that is left. On R21 the stage repaired setup to
+42.9 ps in ``func`` and +43.4 ps in ``scan_shift``, and left 406 nets to
route (``reports/5_4_repair_figures.txt``).

5. Frozen design: verdict
=========================

``signoff run signoff/eqm.toml`` on R21's final layout passed with the lock
compared (``runs/excerpts/r21_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS eqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the figures with R20's in
``runs/signoff.csv`` and passed. Every own check passes
(``runs/excerpts/r21_own_checks.txt``): scan shift on 16 chains, SLVT
3.43%, the floorplan (16 of 16), the four-state run and the clock report.
The main figures are listed in the following table against R20.

==========================================  ======================  ======================
Figure                                      R20                     R21
==========================================  ======================  ======================
Setup WNS, ``func`` at SS                   +12.6 ps                +28.0 ps
Setup WNS, ``scan_shift`` at SS             +35.2 ps                +43.9 ps
Hold WNS, ``func`` at FF                    +9.4 ps                 +8.6 ps
Hold WNS, ``scan_shift`` at SS              +21.7 ps                +16.1 ps
``clk`` register spread at SS               110.5 ps                99.2 ps
``aclk`` against ``clk``, SS and FF         6.7 ps behind, 1.6      7.9 ps behind, 1.0
                                            ps ahead                ps ahead
Port registers from the mean (sign-off)     38.2 ps at SS           54.8 ps at FF
Clock pin slew at TT, worst pin             52.1 ps                 55.8 ps
Data slew, worst pin                        252.6 ps at SS          268.3 ps at FF
Cell area                                   8,045 um2               8,054 um2
Power, workload                             49.74 mW                49.75 mW
Static IR drop, worst rail                  2.07%                   2.07%
==========================================  ======================  ======================

The routed repair lost 14.9 ps of its +42.9 ps in routing its 416 nets,
against 29.8 ps in R20, and setup misses the plan's +30 ps margin by
2.0 ps. The worst path is again ``enq_queue[0]`` into queue 39's head gate
enable (``runs/excerpts/r21_worst_paths.txt``). Hold at FF (+8.6 ps) meets
the plan's +8 ps.

Two figures moved towards their limits. The registers of consumers 6 and 7
on the port paths are the latest at FF (262.9 ps, 54.8 ps after the mean,
against sign-off's 58.1 ps), on the branch that global routing put on M2
and M3 (section 2). The worst clock pin at TT is queue 27's tail leaf, as
in R20, now 55.8 ps, over the plan's 53 ps aim for the frozen design and
under sign-off's 60 ps.

6. Kit update ECO on R21 (E21)
==============================

The ECO ran by ``make eco`` on R21's final database, beside the frozen
design's sign-off, and ``signoff run signoff/eqm_eco.toml`` followed
(``runs/excerpts/e21_signoff.txt``):

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1717 s
   fail port_skew/func/TT/clk: 0.059638 ns (at most 0.058129), u_dequeue.g_consumer[7].credit[1]$_SDFF_PP1_/CLK at 0.3273, mean 0.2676; 4 of 2582 port registers over
   fail port_skew/func/FF/clk: 0.06162 ns (at most 0.058129), u_dequeue.g_consumer[7].credit[1]$_SDFF_PP1_/CLK at 0.2744, mean 0.2128; 9 of 2582 port registers over
   SIGNOFF FAIL eqm_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The register spread that E20 missed passes: the own clock report on E21's
layout reads 106.5 ps at SS against 116.3 ps, with ``aclk`` 4.4 ps behind
at SS and 3.0 ps ahead at FF, and every other own check passes too: scan
shift, SLVT 3.58%, the floorplan (16 of 16) and the four-state run
(``runs/excerpts/e21_own_checks.txt``).
The ECO's own targets pass (``scripts/check_eco.py``: no banned cell, no
macro or pin moved, 99.97% of kept cells in place), and so do setup
(+5.8 ps at SS), hold (+7.3 ps at FF), clock pin slew (53.0 ps at TT) and
data slew (273.7 ps at FF).

Sign-off's port skew fails instead. The port registers of consumers 6 and
7 sat 54.8 ps after the mean at FF in R21, on the branch net that global
routing put on M2 and M3 (section 2), and the kit update's wire
capacitance took them to 61.6 ps at FF and 59.6 ps at TT, against 58.1 ps.
The cloned roots are not on that branch. The cause is the router's layer
choice for one non-leaf clock net, which R20's global route did not make,
and which the tree stage's estimate (every clock wire on M5) cannot see.
The detailed router followed those guides. Read from the routed wires of
the final databases, the branch net carries 77.8 um on M2 and M3 in R21
(24.4 and 53.4 um, beside 112.9 um on M4 to M6) and 1.8 um in R20. The
block's clock layers read M4 to M7 (``getMinLayerForClock`` 4,
``getMaxLayerForClock`` 7) in the global routing session, the net's type
is CLOCK, and all eleven of its loads are buffers, so the router had it as
a non-leaf clock net and still gave it the signal layers. This is a new
miss of a sign-off check, found by the second attempt on the spread; no
flow change for it has been run.

One global routing of R21's tree database (``4_cts.odb``, the stage's
settings, no repair) was run with ``global_route -resistance_aware`` for
comparison. It left no non-leaf clock net with more than 20 um of guides
on M2 and M3, against four in the same routing without the option (this
net among them, at 109 um), and 123 clock nets in all with more than
20 um there, against 934. Its overflow and wire length were not read, and
it was not taken on to detailed routing, so it is a candidate for the next
attempt and not a result.
