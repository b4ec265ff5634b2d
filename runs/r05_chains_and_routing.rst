.. ----------------------------------------------------------------------------
.. r05_chains_and_routing.rst : chains along the trees, routing of the full design
.. ----------------------------------------------------------------------------

==================================================
R05 Scan chains along the clock trees, and routing
==================================================

1. Cause
========

Run R04 added 9,376 hold buffers after the clock tree and 2,059 more at
global route, and its first pass of detailed routing left 34,844 markers,
most of them end-of-line and spacing on M2 and M3. ``scripts/hold_profile.tcl``
sorted the hold misses of the clock-tree database before repair (FF, with
the repair's 10 ps margin):

.. code-block:: text

   hold endpoints under 10 ps at FF: 6990
     si_same         0
     si_across    5054
     data         1710
     macro           0
     other         226

Every scan hop between two flops of one leaf clock net met hold, and 5,054
hops between leaf nets did not. The chains of placement follow bands across
the core, so about every hop changes leaf net.

2. Fix
======

The clock-tree stage is split in three. ``flow/cts_tree.tcl`` builds the
trees and balances ``aclk``, ``flow/scan_reorder.py`` stitches the chains
again leaf net by leaf net (1,516 ``clk`` leaf nets and 8 ``aclk`` ones,
ordered along a Hilbert curve), and ``flow/cts_repair.tcl`` repairs timing.
The ``scan_in`` ports, which ``buffer_ports`` had left without buffers, get
them by ``insert_buffer`` in placement.

On the same tree the hold misses fell to 2,741 endpoints (800 scan hops,
1,713 data pins, 228 others), and the repair inserted 4,120 hold buffers
instead of 9,376. The figures after the clock-tree stage are listed in the
following table (``reports/4_cts.txt``, commits 8691377 and the R05 flow).

=====================================  ==========  ==========
Figure                                 R03b/R04    R05
=====================================  ==========  ==========
Hold endpoints before repair (FF)      7,044       2,741
Hold buffers inserted                  9,376       4,120
Setup WNS after repair (SS)            -9.3 ps     +1.8 ps
Hold WNS after repair (FF)             -2.4 ps     +8.3 ps
Standard cells                         58,300      53,094
Utilization over the L                 59.38%      57.63%
=====================================  ==========  ==========

3. Global routing
=================

R05a held back half of M2 and 0.45 of M3. Global routing then overflowed in
the queue table (x = 98 to 122 um, y = 18 to 23 um) and reached zero only
after 60 extra iterations, with the double-spacing rule dropped from 15 of
the queue table's gated clock nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_queue_table.g_queue\[1\].g_valid.tail_clk

Setup at SS on the global routes read -212.6 ps, on a clock gate enable
whose net had been detoured to 31.5 fF (498 ps of slew). Timing repair then
ran for over 20 minutes without one finished move: every move reroutes its
nets by the incremental maze router (``FastRouteCore::mazeRouteMSMDOrder3D``
under ``updateDirtyRoutes``, read from the stack of the running process).
The run was stopped.

R05 holds back 0.35 of M2, 0.30 of M3, 0.25 of M4 and 0.15 above. Global
routing took 6 min 40 s with no overflow:

.. code-block:: text

   M2              365552        179947           49.23%             0 /  0 /  0
   M3              571214        248632           43.53%             0 /  0 /  0
   M4              475545        213317           44.86%             0 /  0 /  0
   M5              556313        130237           23.41%             0 /  0 /  0
   M6              410312         97629           23.79%             0 /  0 /  0
   M7              417433         24759            5.93%             0 /  0 /  0

The repair that followed stalled in the same way in ``repair_design``. The
global routes were then saved without repair: setup at SS read -67.9 ps (TNS
-3,195 ps) and hold at FF -41.3 ps on them.

4. Detailed routing
===================

The first pass of detailed routing of R05 kept step with that of R04 marker
for marker, so holding back more of M2 and M3 and halving the hold buffers
did not ease the router:

.. code-block:: text

   R04   Completing 80% with 22535 violations.
   R05   Completing 80% with 22338 violations.

Its log names the cause that both runs share:

.. code-block:: text

   [WARNING DRT-0120] Large net scan_en_buffered6851 has 10439 pins which may impact routing performance.

Both modes hold ``scan_en`` constant by case analysis, and ``repair_design``
leaves a constant net alone, so the input buffer drove every flop and clock
gate on one net across the die. That also breaks the capacitance limit of
the buffer. R05 was stopped at 80% of the first pass.

A repair on the routed database was tried meanwhile on a routed database of
the development flow (49,401 instances): 9 slew repairs and 52 hold buffers,
the wires of the 185 changed nets removed. The detailed router then routed
every net again over the wires that were kept (704,862 markers after 30% of
its first pass), and again after the guides of the 47,154 unchanged nets
were removed (704,796). That repair is not part of the flow.

5. R06: global routing at 0.25 with repair
==========================================

On the clock-tree database of R05, global routing at 0.25 on every layer
took 5 min 12 s with no overflow, and its repair finished: 34 buffers for 24
slew misses, setup from -107.2 ps to +1.1 ps at SS, and hold to +10.0 ps at
FF. R06 went no further, since the ``scan_en`` net was still whole.

6. R07: ``scan_en`` buffer tree
===============================

``flow/place_detail.tcl`` lifts the case analysis of ``scan_en`` while
``repair_design`` runs, which then put 196 buffers in 13 nets. The largest
signal net after placement has 123 pins. Placement, the checks of ``make
ci-place`` (16 of 16) and ``signoff run --early`` (lock, placement,
exceptions, constrained, sdc) pass on it. The figures of R07 are listed in
the following table, against R05 where both exist.

=====================================  ==========  ==========
Figure                                 R05         R07
=====================================  ==========  ==========
Setup WNS at SS, placed                +48.1 ps    +48.1 ps
Utilization over the L, placed         53.22%      53.52%
Hold endpoints before repair (FF)      2,741       3,133
Hold buffers at the tree               4,120       7,144
Setup WNS after the tree (SS)          +1.8 ps     0.0 ps
Hold WNS after the tree (FF)           +8.3 ps     +8.7 ps
Standard cells after the tree          53,094      56,313
Utilization over the L, after tree     57.63%      58.99%
Mean ``clk`` insertion at SS, tree     344.7 ps    469.3 ps
``clk`` register spread at SS, tree    138.5 ps    171.4 ps
Setup WNS at SS, global route, repair  --          +0.4 ps
=====================================  ==========  ==========

The trees of R07 came out 125 ps deeper than those of R05. The builder's
latency balancing of ``clk`` inserted 115 delay buffers against 84, and left
``clk`` 318 ps behind ``aclk`` against 187 ps, so one branch of the new
placement is longer and every other branch was padded to it:

.. code-block:: text

   R05   [INFO CTS-0036]  inserted 84 delay buffers
   R07   [INFO CTS-0036]  inserted 115 delay buffers

The
latest sink of ``clk`` at SS is the clock pin of a descriptor SRAM
(``u_store.g_bank[0].u_desc.u_sram/clk``, 518 ps midway between early and
late), so the macro branch is the long one: the descriptor SRAMs are clocked
at 487 to 548 ps at SS, after the mean flop, where the plan wants them
ahead, against 303 to 357 ps in R05. Hanging the SRAMs on the register tree
after it is built, at an early tap, as the plan states, removes them from
the balancing; R03a did so at a wrong tap, and this is the next change.
``scripts/hold_profile.tcl`` puts 608 of the 3,133 hold misses between -50
and -40 ps, on data pins, which section 7 traces to the padded tree. The clock
report fails the plan's insertion, spread and balance targets on this tree
(``scripts/clock_report.tcl`` on ``4_1_tree.odb`` and ``4_cts.odb``).

After the repair at global route, the incremental route left three cells of
the queue table one track over, where the gated clock roots of the 64 queues
cross (x = 73 to 104 um, y = 21 to 23 um), and stopped the stage:

.. code-block:: text

   comment: capacity:14 usage:15 overflow:1
   bbox = (103.7400, 22.8000) - (104.3100, 23.3700) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The incremental route now takes ``-allow_congestion``, and the stage was run
again. The repair took setup from -75.9 ps to +0.4 ps and put in 248 hold
buffers, and after the incremental route and legalization the stage read
(``reports/5_1_grt.txt``):

.. code-block:: text

   standard cells        56954 (taps and fill aside)
   utilization over L    59.23 %
   setup WNS (SS)        -0.8 ps
   setup TNS (SS)        -1.1 ps
   hold WNS (FF)         -24.8 ps

7. R08: SRAMs hung on the register tree (tree stage only)
=========================================================

``flow/cts_tree.tcl`` now disconnects the eight SRAM clock pins before the
build and hangs each one on a buffer of its own beside its pin, fed from the
nearest net of a free ``clk`` branch that arrives 80 to 150 ps ahead of the
mean flop at SS. Nets behind a clock gate are never taps. On the placed
database of R07 the tree stage then gave the following figures
(``scripts/clock_report.tcl`` on ``4_1_tree.odb``, placement estimate).

=====================================  ==========  ==========
Figure (SS unless marked)              R07         R08
=====================================  ==========  ==========
Delay buffers of latency balancing     115         87
Mean ``clk`` insertion                 469.3 ps    342.0 ps
``clk`` register spread                171.4 ps    82.1 ps
``clk`` register spread, FF            115.1 ps    51.5 ps
``aclk`` mean against ``clk`` mean     15.0 ps     3.4 ps
SRAM clock arrivals                    420-548 ps  323-367 ps
Clock report                           fail        pass
Hold endpoints before repair (FF)      3,133       2,897
Of them between -50 and -40 ps         608         6
=====================================  ==========  ==========

The taps lie 45 to 71 um from the SRAM pins, because no free branch near the
macros arrives early enough, so two link SRAMs are still clocked 25 ps after
the mean flop. The 608 deep hold misses of R07 came from
the padded tree and are gone. The hold figures are from
``scripts/hold_profile.tcl`` after ``flow/scan_reorder.py`` on the same tree.
On the committed flow (commit 67185cf) the repair after the tree of R08
gave setup +0.3 ps at SS and hold +9.9 ps at FF with 5,034 hold buffers
(7,144 in R07), 54,154 standard cells and 58.20% over the L
(``reports/4_cts.txt``).

8. Detailed routing of R07, and R08 at global route
===================================================

The first pass of detailed routing of R07 took 55 min 40 s on 8 threads
(21 GB at its peak) and ended with more markers than R04, so the buffer tree
of ``scan_en`` did not ease the router either:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40201.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       77   1156      0   3175      0   1573      0    515      0    248      0     29
   Recheck             14   3856      0   2670      0    940      0    353      0     69      0      7
   Short                0   3568    164   1297     27   1037     61    271     20    210      5     13
   eolKeepOut           0   9870      0   1871      0   2177      0    369      0    105      0     12

As in R04, the end-of-line keep-outs and shorts on M2 lead, which points at
pin access among densely placed cells (the west strip and the band along the
consumer edge in the layout picture) rather than at any one net. R07 was
stopped there; lowering the local density of placement is the next change
to judge at the first pass.

R08 (commit 67185cf) then reached global route with repair in 538 s, with no
overflow before or after the incremental route (``reports/5_1_grt.txt``):

.. code-block:: text

   standard cells        54559 (taps and fill aside)
   utilization over L    58.36 %
   setup WNS (SS)        0.8 ps
   setup TNS (SS)        0.0 ps
   hold WNS (FF)         1.7 ps

R08 was not routed in detail.
