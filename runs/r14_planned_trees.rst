.. ----------------------------------------------------------------------------
.. r14_planned_trees.rst : planned scan_en and clock leaves, margins, R14 and R15
.. ----------------------------------------------------------------------------

======================================================
R14 to R16 Planned trees, SRAM taps and stage margins
======================================================

1. Start
========

R13, the frozen design until now, passed every sign-off check but data
slew at FF (12 pins, 324.4 ps against 320 ps), and the kit update ECO on it
(E13) missed hold, one clock pin and data slew. Each of these came from a
repair after routing that the frozen flow needed. R14 and R15 rerun the flow
from R13's global placement, R14 with the flow of commit fc0aa9d up to
global routing and the routed repair of commit df4bb0d, R15 with the flow of
commit df4bb0d throughout. Both were run stage by stage with ``make`` from
copies of the sources, with the
``scan_en`` tree and the clock leaves planned before routing, the SRAM taps
chosen by their measured lead, and the setup and hold margins of the plan
(section 7.5) at every stage. The routed repair keeps the wires of
unchanged nets (run E15).

2. ``scan_en`` slew
===================

R13's worst pins hang on one net of 68 ``SE`` pins, driven by a
``BUFx24_ASAP7_75t_R`` that the resizer built with the case analysis lifted:

.. code-block:: text

   max slew (func, FF)
   u_dequeue.g_consumer[3].second_desc[48]$_DFF_P_/SE    0.320000    0.324389   -0.004389 (VIOLATED)

The sink slew is set by the net's wire, and one set of RC rules serves every
corner. The driver's own output slew is 54.1 ps at SS and 11.8 ps at FF, yet
the sink slew is 306.3 ps at SS, 309.2 ps at TT and 324.4 ps at FF
(OpenSTA on R13's final database and SPEF, one corner a session). The delay
calculator's reduced-order model of a resistive net gives the sharper FF
edge the slower far end, so FF reads worst, and the cause is the leaf's
fanout and span, not the corner. The same net grew to 375.1 ps under the
kit update's capacitance (E13).

The tree is now planned at placement (flow document, section 7): leaves of
at most 20 loads within 40 um, two levels above them and don't-touch on
every net. On R14 it has 783 buffers, and its worst load slew on the
placement estimate is 169.5 ps, against the plan's target of 238 ps.

3. Clock pin slew
=================

R13's routed clock pins at TT followed each leaf's half perimeter with its
driver, as the following table shows (sign-off's TT figures after nine
leaves had been split after routing).

=================  ===================  ==============
Leaf buffer        Half perimeter       Worst pin, TT
=================  ===================  ==============
``BUFx4``          up to 30 um          41.8 ps
``BUFx4``          up to 40 um          49.4 ps
``BUFx8``          up to 40 um          46.5 ps
``BUFx8``          40 to 60 um          55.9 ps
``BUFx12``         up to 80 um          48.7 ps
``BUFx12``         118 um               55.4 ps
=================  ===================  ==============

The tree stage now splits every leaf over 60 um and sizes every leaf by that
span (flow document, section 8). On R14 it split 92 leaves and left 806
``BUFx4``, 306 ``BUFx8`` and 277 ``BUFx12`` leaves. The register clock
pins of R14's routed design at TT are listed below against R13's.

=======================================  ==================  ==================
Clock pins over 57 ps at TT, routed      R13                 R14
=======================================  ==================  ==================
Register leaves                          9 nets, 57 pins,    3 nets, 18 pins,
                                         74.1 ps             65.4 ps
SRAM clock pins                          none                8, up to 128.4 ps
=======================================  ==================  ==================

R14 placed each SRAM's tap buffer, a ``BUFx12``, at the driver of the branch
that it taps, so that the branch's own sinks would see no long stub. That
buffer then drove 47 to 85 um of routed wire to the SRAM's clock pin, and the
eight pins read 61.3 to 128.4 ps. R15 puts a ``BUFx4`` beside the pin again,
as R13 did, and keeps the tap chosen by its measured lead.

4. SRAM clock lead
==================

R13 chose each tap at a branch 80 to 150 ps ahead of the mean flop at its
driver. The wire of up to 78 um to the buffer beside the pin came on top,
and once routed the SRAM clocks arrived 308.8 to 344.7 ps at SS, one 1.9 ps
behind the mean register arrival of 342.8 ps. The tree stage now tries the
branches in order of distance and takes the first whose tap puts the SRAM
pin 60 to 140 ps ahead of the mean on the placement estimate.

5. Margins
==========

The worst setup path of R13 runs from ``enq_queue[0]`` through its select
buffers (``place4329``, fanout 51, then ``place4315``, 130 ps of wire), the
64-way read of the queue counts and the empty test, into the enable of a
queue-table head clock gate. The gate's clock pin is a sink of the main
tree, and the builder places it ahead of the registers behind it by the
gate's delay and its own two-level subtree, so the gate's clock arrives at
212.7 ps at SS against 333.2 ps at the launching flop. Of the 26 endpoints
within 20 ps of zero at SS, 19 are head gate enables of this path and four
more are other gate enables. The gate's lead is the builder's balancing and
stays. The flow now repairs setup with margins of 40 ps after the tree,
35 ps after global routing and 30 ps on the routed extraction, and hold
repair keeps the setup margin.

==============================  ==========  ==========  ==========  ==========
Stage figure                    R10         R13         R14         R16
==============================  ==========  ==========  ==========  ==========
Setup WNS at SS, tree           -1.2 ps     --          +39.0 ps    +38.5 ps
Hold WNS at FF, tree            +8.5 ps     --          +9.5 ps     +9.5 ps
Setup WNS at SS, global route   -1.5 ps     --          +25.5 ps    +32.8 ps
Hold WNS at FF, global route    +1.8 ps     --          +6.2 ps     +5.3 ps
Setup WNS at SS, routed         -10.8 ps    --          -8.2 ps     +10.1 ps
Hold WNS at FF, routed          -31.9 ps    --          -2.2 ps     +1.5 ps
Setup after routed repair       --          +12.5 ps    +31.1 ps    +34.8 ps
Hold at FF after routed repair  --          +8.3 ps     +10.0 ps    +10.1 ps
Setup after routing changes     --          -19.3 ps    +28.1 ps    +30.1 ps
Hold at FF after routing        --          --          +3.2 ps     +2.5 ps
Nets routed again               --          52,693      292         411
Cell area after the tree        7,908 um2   --          8,052 um2   8,052 um2
==============================  ==========  ==========  ==========  ==========

The routed figures of R10 are sign-off's and the others the flow's own
(``reports/5_4_repair.txt``), all at SS for setup and FF for hold, in the
``func`` mode.

The hold repair after the tree first ran without the setup margin, and its
838 delay cells took setup from +40.9 to +0.8 ps. R14's routed extraction
read 33.7 ps worse than its global route, against 9.3 ps on R10, since the
repair had left many more paths near its margin. R14's repair on the
routed extraction then kept its figures through routing within 3 ps of
setup and 7 ps of hold, because only the 292 changed nets were routed
again.

6. R14 sign-off and R15
=======================

R14 was finished (fill, threshold swaps, GDS) and signed off in part
(``signoff run signoff/eqm.toml -j 4 -D build=build/r14/eqm --out
build/signoff/r14``, not recorded). The run was stopped after the bench
check to free memory for routing, so ir, gatesim, rtl, drc, mutants,
exceptions and clocks did not run. Of the checks that ran, these failed:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 81 s
           fail pins: 1566 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_en_tree_0_28/VDD, ...
   FAIL  electrical   13 of 15 items passed, 621 s
           fail pending/slew/func/FF: nothing fails under the pending row eqm:electrical:slew/func/FF: remove the row
   FAIL  slack        35 of 36 items passed, 622 s
           fail setup/scan_shift/SS: -0.007686 ns (at least 0), rst_n to u_dequeue.g_consumer[6].busy$_SDFF_PP0_/D; 1 of 20829 endpoints miss

The data slew misses are gone with the planned tree, in both modes and at
every corner. ``global_connect`` passes over don't-touch cells, and the
tree's buffers were marked before it ran, so all 783 were left without
supply pins (LVS passed, because their rails abut the rows in the GDS).
The placement stage now connects them first, and a check of R16's placed
database finds no open supply pin on them. The shift SDC's max delay from
``rst_n`` runs through the reset bypass and a delay cell (``HB4xp67``,
111 ps) of the hold repair. The flow's own shift-mode figure for it was
+3.3 ps, which the routed repair, repairing hold only in that mode, left
alone. The routed repair now repairs setup in the shift mode as well.

R15 (commit df4bb0d, the SRAM buffer beside the pin) reached global route
with +32.8 ps of setup and +5.3 ps of hold, and its detailed route was
killed by the kernel's out-of-memory handler at 80% of the first pass
(20.4 GB resident), while two sign-off runs were compiling the gate-level
bench. It shared R14's unconnected tree buffers and was not run again. R16
(commit 3ce7440) carries both fixes from R14's global placement.

7. R16
======

R16 (commit 3ce7440, from R14's global placement) routed clean in seven
passes. The clock slew step found no SRAM pin over 57 ps at TT, and three
register leaves at 57.5 to 60.7 ps, whose buffers again stood 13 to 40 um
from their sinks. Routing only the 411 changed nets of the repair took
12.6 minutes and moved setup by -4.7 ps and hold at FF by -7.6 ps, so the
flow's own figures after routing are +30.1 ps of setup at SS and +2.5 ps
of hold at FF, short of the plan's +8 ps for hold. Timed on R16's routed
database and extraction, only one endpoint lies under +9.5 ps at FF: the
scan hop into ``g_queue[24].g_valid.meta_flops[8]`` SI at +2.45 ps, whose
capture leaf is queue 24's tail clock, one of the three leaves split after
routing. The hold repair judged the split leaf on its placement estimate,
and its routed wire then moved that leaf's clock. R16 was not finished or
signed off, since the clean ``make signoff`` run of commit 1e7de71, which
adds the leaf moves below, followed it. With leaf buffers moved to their
sinks' centre and splits over 50 um, that run's tree stage moved 442
leaves and split 291.
