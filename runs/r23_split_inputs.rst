.. ----------------------------------------------------------------------------
.. r23_split_inputs.rst : the data net split of the routed repair, clean run
.. ----------------------------------------------------------------------------

=====================================================================
R23 The data net split in a clean run, and the nets that it changes
=====================================================================

1. Run R23
==========

R23 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
c6cd25c, with ``build/`` empty, 8 threads for every flow step and 14 for
detailed routing. Against R22 its flow changes one thing, the data net
split of the routed repair (commit 0c7d45d, R22 record, section 7). Every
database up to the first detailed routing is byte-identical to R22's
(``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb`` and ``5_route.odb``
compare equal), and the stage times are about two thirds of R22's on this
machine (``5_2_route``: 1,507 s against 2,529 s).

The routed repair split four buffer-driven data nets with a load over the
routed target of 276 ps (``reports/5_4_repair_figures.txt``):

==============  =======================  =========================
Net             Worst load, routed       Driver
==============  =======================  =========================
``net4230``     279.1 ps                 placement buffer
``net4523``     278.5 ps                 placement buffer
``net3721``     277.5 ps                 placement buffer
``net3705``     358.4 ps                 ``place3705``, ``BUFx10``
==============  =======================  =========================

It then changed 160 cells and 302 nets (R22: 160 and 298), and one round
routed them with no DRT-1231 stop (``5_4_route_1``, 714 s).

Sign-off failed (``runs/excerpts/r23_signoff.txt``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 157 s
   fail slew/func/SS: 12 pins over; worst place3705_split/A 0.3926 ns (at most 0.32), _63720_/A2 0.3922 ns (at most 0.32)
   fail slew/scan_shift/SS: 12 pins over; worst place3705_split/A 0.3926 ns (at most 0.32), _63720_/A2 0.3922 ns (at most 0.32)
   SIGNOFF FAIL eqm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The twelve pins are every load of one net, ``_18821_``, at SS only (TT
and FF have no pin over the limit). Every other check passed, and every
own check passed (``runs/excerpts/r23_own_checks.txt``): scan shift on 16
chains, SLVT 3.26%, the floorplan, the four-state run, and the clock
report (``clk`` spread 106.8 ps at SS, port registers 38.3 ps from the
mean at SS and 20.3 ps at FF, ``aclk`` 7.2 ps behind at SS and 0.1 ps
ahead at FF). Setup came out at +11.8 ps in ``func`` at SS (R22:
+24.7 ps) and hold at +10.1 ps at FF (R22: +10.1 ps); the worst setup
path is again an enqueue queue select (``enq_queue[3]``) into queue 39's
head clock gate enable (``runs/excerpts/r23_worst_paths.txt``). The run
wrote its figures to ``runs/signoff.csv`` of its clone, which was not
committed, since R24 replaced it. It was stopped when
``make signoff`` reached the ECO, since a frozen design that fails
sign-off gives the kit update no start; there is no E23.

2. Cause: the split's input net kept its stale extraction
=========================================================

``split_leaf`` (``flow/reroute.tcl``) places the second buffer at the
centre of the farther group of loads and drives it from the first
buffer's input net. ``place3705`` is driven by ``_63421_``, an
``AND3x1``, whose net ``_18821_`` had 11 other loads near it; the split
put ``place3705_split``, a second ``BUFx10``, 38 um west of that driver.

After the split the repair estimates every net on placement and then
reads the routed extraction (``5_3_route.spef``) again, so that untouched
nets keep their extracted parasitics. ``_18821_`` is in that file, so it
kept the extraction from before the split, which has neither the new
load's wire nor its pin. A read-only session on R23's build folder
(``5_route.odb`` and ``5_3_route.spef``, the split of ``net3705`` made as
the repair makes it) gives the following figures for ``_18821_``:

==========================================  ==========  ===============  ================
State of ``_18821_``                        Total cap   Slew at          Slew at
                                                        ``_63421_/Y``    ``_63720_/A2``
==========================================  ==========  ===============  ================
Routed, before the split                    14.8 fF     232.0 ps         233.7 ps
Split, extraction read again (the flow)     14.8 fF     232.0 ps         233.7 ps
Split, net estimated again                  20.6 fF     316.6 ps         317.1 ps
Routed, final layout (sign-off, SS)         --          --               392.2 ps
==========================================  ==========  ===============  ================

On the stale extraction the net read 232 ps, under the slew repair's
target of 240 ps (a 25% margin on 320 ps), so the repair left it, and the
routed net read 392.6 ps. The miss is at SS and not at FF because the
``AND3x1`` limits the edge: its output transition grows with load more at
SS than the wire's RC does, where ``net9726`` of E22, a ``BUFx16f`` over
137 um of M2 and M3, was limited by the wire and read worst at FF.

3. Fix
======

Commit c7cef1d: after the splits and edits, ``flow/route_repair.tcl``
estimates again every net whose pins changed since routing
(``est::estimate_parasitic_net``, the nets found by the same signatures
that decide what is routed again), and then invalidates the delays, so
that the slew repair sees the split's input net with its new load. Nets
that the repair itself makes or edits it estimates as before, and every
untouched net keeps its extraction.

4. Probe R23p: the fix on R23's routed database
===============================================

Probe R23p ran the flow of commit c7cef1d from the routed repair on in a
copy of R23's build folder (``make final``: ``5_4_repair`` with 8
threads, ``5_4_route`` with 14, then fill, timing, swaps and views), and
then ``signoff run signoff/eqm.toml --only timing`` on it with its own
``--out``. Its inputs up to ``5_route.odb`` are R23's, which a clean run
of commit c7cef1d rebuilds byte for byte, so R23p previews that run's
frozen design; it is a probe, not a sign-off.

The repair estimated eight edited nets again (the four split nets and
their four input nets) and buffered ``_18821_``, which now has two
loads: ``place3705`` takes its input from a ``BUFx2`` (``load_slew9760``)
beside the ``AND3x1``, and ``place3705_split`` from a ``BUFx4f`` repeater
(``wire9758``) 12 um west of it, as read in a session on R23p's
``5_4_repair.odb``.

=============================================  ==============  ==============
Figure                                         R23             R23p
=============================================  ==============  ==============
Edited nets estimated again                    --              8
Cells new, resized or moved                    160             163
Nets changed and routed, rounds                302, 1          305, 1
Routing markers                                0               0
Repaired: setup at SS (flow's own)             +43.1 ps        +42.4 ps
Final: setup WNS, ``func`` at SS               +11.8 ps        +8.8 ps
Final: hold WNS at FF                          +10.1 ps        +10.1 ps
Data slew, worst pin                           392.6 ps at SS  255.8 ps at SS
                                               (fail)          (``place4230_split/A``)
Sign-off timing group                          electrical      8 of 8 pass
                                               fails
=============================================  ==============  ==============

Sign-off's timing group passed on R23p (parasitics, electrical, slack,
corners, exceptions, clocks, constrained, sdc;
``runs/excerpts/r23p_timing.txt``), with no pin over the limit at any
corner. The worst data slew, 255.8 ps at SS, is on the input of another
split buffer and lies under the 276 ps that the plan leaves for the kit
update.

Routing the changes took more setup than in R22: the repair reached
+42.4 ps on the flow's own timing and the filled design read +8.8 ps
(R22: +43.1 to +24.7 ps), on the same enqueue select paths into the
queue table's head clock gate enables. The plan's setup margin after
routing (+30 ps, section 7.5) is missed by more than in R22; the
sign-off limit (0 ps) is met.
