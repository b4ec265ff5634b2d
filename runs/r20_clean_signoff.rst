.. ----------------------------------------------------------------------------
.. r20_clean_signoff.rst : make signoff from a clean checkout, frozen design
.. ----------------------------------------------------------------------------

=========================================
R20 Clean ``make signoff``, frozen design
=========================================

1. Run
======

R20 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
36bfade, with ``build/`` empty, 8 threads for every flow step and the
sign-off runs, and 14 for detailed routing. Against R19 its flow changes
two things. The tree stage sets the ``aclk`` delay chain on the gaps that
it predicts for the routed design and the kit update at SS and FF
(section 3), and the routed repair aims its setup repair 12 ps above the
plan's 30 ps margin (section 5). The clone lay beside the locked limits, so
sign-off compared them (``lock`` passes). The run goes on to the kit update
ECO (E20), which has its own record.

The stage times are listed in the following table (``logs/times.txt``).

=======================================  ==========
Stage                                    Time
=======================================  ==========
Synthesis to floorplan                   2.0 min
Global placement                         5.2 min
Legal placement, ``scan_en`` tree        1.1 min
Clock trees                              13.8 min
Repair after the trees                   5.6 min
Global route and repair                  4.6 min
Detailed route, 9 passes, 14 threads     39.9 min
Clock slew, routed repair                7.3 min
Routing of 410 nets, three rounds        33.8 min
Fill, swaps, views, GDS                  9.1 min
Sign-off, 8 jobs                         21.2 min
=======================================  ==========

A first start of this flow (commit 04485c5, R20a) was stopped in its
detailed routing. A preview of the same tree stage from R19's placement
had left ``aclk`` 22.7 ps behind ``clk`` at SS by ``scripts/clock_report.tcl``
on the saved database, while the stage's own log read 7.8 ps. The stage's
means were wrong: ``dict lappend`` had taken the corner as a value, so each
mean was one register's latency. Commit 36bfade gathers them by clock and
corner, and the same preview then gave the stage's figures within 1.5 ps
of the report on the saved database.

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS eqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against R19
(``runs/excerpts/r20_signoff.txt``, ``runs/excerpts/r20_worst_paths.txt``).

==========================================  =========================  =========================
Figure                                      R19                        R20
==========================================  =========================  =========================
Setup WNS, ``func`` at SS                   +19.8 ps                   +12.6 ps
Setup WNS, ``scan_shift`` at SS             +37.0 ps                   +35.2 ps
Hold WNS, ``func`` at FF                    +8.9 ps                    +9.4 ps
Hold WNS, ``scan_shift`` at SS and FF       +9.9 ps, +8.9 ps           +21.7 ps, +9.4 ps
Data slew, worst pin                        244.0 ps at SS             252.6 ps at SS
Clock pin slew at TT, worst pin             50.5 ps                    52.1 ps
Clock leaves split after routing            0                          0
Static IR drop, VDD and VSS                 1.63%, 2.07%               1.63%, 2.07%
Cell area                                   8,049 um2                  8,045 um2
Wire length                                 522.2 mm                   522.2 mm
Power, workload                             49.74 mW                   49.74 mW
Detailed route markers                      0                          0
==========================================  =========================  =========================

The drop figures are static, with ideal supplies on the ten M9 pin shapes
of each rail, and rest on the abstract SRAM power, so they are estimates.
The worst hold at FF is again bank 0's link SRAM write data
(``link_drain_data[12]``, +9.4 ps).

3. ``aclk`` balance
===================

The plan holds the two clocks' means within 10 ps at SS and at FF. R17 and
R19 missed it at FF (11.7 and 11.2 ps, ``aclk`` ahead), and E19 at both
corners (12.3 and 13.5 ps). R19 had balanced on the placement estimate at
SS alone, and on the late arrival of the scan flops rather than the plan's
measure. R20's tree stage takes the plan's measure at both corners and adds
the moves measured from R19's saved tree database: +6.7 ps at SS and
+5.1 ps at FF by routing, and +4.0 and +2.3 ps more by the kit update. It
kept eight stages with one of them ``BUFx2`` (``logs/4_1_tree.log``):

.. code-block:: text

   aclk balance: chain of 8 stages, aclk ahead of clk: estimate -12.7 SS -3.3 FF,
     predicted routed -6.0 SS 1.8 FF, updated -2.0 SS 4.1 FF, worst 6.0 ps

The figures at each stage are listed in the following table (``aclk``
ahead of ``clk`` by the plan's measure, from ``scripts/clock_report.tcl``).

===================================  ==========  ==========  ==========  ==========
Database                             R19, SS     R19, FF     R20, SS     R20, FF
===================================  ==========  ==========  ==========  ==========
Tree stage, saved, estimate          +1.6 ps     +6.1 ps     -11.2 ps    -2.3 ps
Global route, estimate               +0.5 ps     +5.7 ps     -11.6 ps    -2.4 ps
Routed, extraction                   +8.3 ps     +11.2 ps    -6.7 ps     +1.6 ps
===================================  ==========  ==========  ==========  ==========

Routing moved ``aclk`` 4.5 ps ahead at SS and 3.9 ps at FF, against 6.7
and 5.1 ps in R19, so the routed gap is 0.7 ps wider at SS and 1.2 ps
narrower at FF than predicted. The own clock report passes (section 4).

4. Own checks and SRAM clock taps
=================================

Scan shift (16 chains, 1,382 cycles), the SLVT share (3.27%), the
floorplan and the four-state run were run by ``make own-checks``, and the
clock report too (``runs/excerpts/r20_own_checks.txt``).

.. code-block:: text

   slow  clk   registers   9880  insertion min  303.7 mean  354.6 max  414.1 ps  spread  110.5 ps
   slow  aclk  registers     55  insertion min  350.8 mean  361.3 max  371.6 ps  spread   20.8 ps
   slow  aclk mean against clk mean    6.7 ps
   fast  aclk mean against clk mean    1.6 ps
   CLOCK PASS: insertion, spread and balance within the plan's targets

Every own check passes: scan shift (``SCAN SHIFT PASS``, 9,927 flops on 16
chains), SLVT (3.27% against 28%), the floorplan (16 of 16) and the
four-state run (119 cycles without an unknown control output). ``aclk`` is
6.7 ps behind ``clk`` at SS and 1.6 ps ahead at FF.

The register spread at SS is 110.5 ps against the plan's 116.3 ps. The
SRAM taps are those of R19, and ``scripts/sram_taps.tcl`` reads them on
the estimate and on the extraction (``runs/excerpts/r20_sram_taps.txt``).
The tap stage judges them against the scan flops' late arrival (380.2 ps
on the estimate), while the plan's measure puts the mean at 354.8 ps, so
the link SRAMs of banks 0 to 2 lead by only 4.8 to 6.4 ps by that measure.
Routing then made their branch (``delaynet_26_clk``) 4.0 ps slower at its
driver and 5.7 to 8.1 ps slower at the SRAM pins, while the descriptor
taps' branch came out 12.2 ps faster. Routed, the descriptor SRAMs lead by
18.9 to 32.3 ps, and the link SRAMs of banks 0 to 2 by +0.5, -0.2 and
-3.5 ps. The plan asks for every SRAM clock ahead of its registers, which
banks 1 and 2 miss by 0.2 and 3.5 ps. The tap stage was left as it was,
since taps judged on the plan's measure would move the SRAM pins towards
the earliest register (303.7 ps routed) and widen the spread.

5. Margins
==========

The plan's margins after routing (section 7.5) are +30 ps of setup and
+8 ps of hold. R20 meets the hold margin (+9.4 ps at FF) and misses the
setup margin in ``func`` by 17.4 ps (+12.6 ps). The routed repair reached
+42.4 ps with its new 42 ps aim, and the routing of 410 nets (the 387
that it left without wires, and 23 cleared around two pins without access
point in rounds two and three) took 29.8 ps of it
(``reports/5_4_repair.txt``):

.. code-block:: text

   timing, ps             setup WNS  setup TNS  hold WNS SS  hold TNS SS  hold WNS FF  hold TNS FF
   routed, func                -3.2       -3.2          3.6          0.0        -12.1        -16.0
   repaired, func              42.4        0.0         11.0          0.0         10.0          0.0
   routed, func                12.6        0.0         21.7          0.0          9.4          0.0

The larger aim did not carry through routing. The worst paths now run
from ``enq_queue[0]`` to the head clock gate enables of the queue table
(queues 39, 4, 14 and 1 at +12.6 to +14.1 ps). In R19 the select reached
those gates through a ``BUFx10`` of fanout 51 and a ``BUFx12f`` (queue 39
at +59.4 ps). In R20 the repairs left an inverter, a ``BUFx3`` and a
``BUFx3`` of fanout 37 whose output slew is 98.5 ps, and the first gate
behind it takes 146 ps. The two runs' databases differ only from the tree
stage on (two ``aclk`` chain cells), and the repairs after it took
different paths.

The clock gates' lead on their registers stays the cause that the enable
paths carry. ``scripts/gate_lead.tcl`` lists every gate with its gated
registers, its clock arrival and its enable slack
(``runs/excerpts/r20_gate_lead.txt``, and ``r19_gate_lead.txt`` for R19):

.. code-block:: text

   gated registers   gates  lead_min lead_mean slack_min
   1 to 4               80      61.3      79.7      92.2
   5 to 12             277      46.6     106.1      12.6
   13 to 24             23      64.5      99.2     166.9
   25 to 48             81      54.6     103.6     101.0
   49 to 128            50      66.3     114.6      36.2

A gate of ten registers leads them by about 128 ps, because the builder
gives its gated net a tree of its own, a ``BUFx12`` root and two leaf
buffers (queue 1's head gate in R19), so the gate sits two buffer levels
above its registers. Driving those registers from the gate, or from one
leaf buffer, with the gate hung on a later tap, would take about one level
(35 to 60 ps) off every enable path. No run has tried that yet.

6. Release bars, DRC draws and views
====================================

``signoff run signoff/eqm.toml --release`` on R20's build folder passed
(``SIGNOFF PASS eqm: 29 passed``, ``runs/excerpts/r20_release.txt``), with
the record check comparing the figures that R20 wrote to
``runs/signoff.csv`` (23 items).

The DRC deck samples 62 of the die's 308 windows a run. Besides the
default draw of the run, ``--seed 2`` and ``--seed 3`` were drawn, each
with its own ``--out``, and ``scripts/drc_windows.py`` lists the windows
and markers of each draw (``runs/excerpts/r20_drc_draws.txt``). The
results are listed in the following table.

=======  ===========  ==============  ==============
Draw     Windows      Judged markers  Stock markers
=======  ===========  ==============  ==============
Default  62           0               44,951
Seed 2   62           0               46,803
Seed 3   62           0               46,417
=======  ===========  ==============  ==============

R20's views, written by the run, were copied and read back in fresh
sessions (``make views-read``, ``runs/excerpts/r20_views_read.txt``). The
flat read-back gave the worst slacks of sign-off to within 0.5 ps (setup
in ``scan_shift`` at SS, 34.7 against 35.2 ps, measured from the budget
reference register) and equal to them elsewhere.
