.. ----------------------------------------------------------------------------
.. r19_clean_signoff.rst : make signoff from a clean checkout, frozen design
.. ----------------------------------------------------------------------------

=========================================
R19 Clean ``make signoff``, frozen design
=========================================

1. Run
======

R19 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
fe505e1, with ``build/`` empty, 8 threads for every flow step and the
sign-off runs, and 14 for detailed routing. Its flow is that of commit
81163cb, the tree stage with mixed leaves, the SRAM tap window of 25 to
50 ps and the ``aclk`` balance by ``BUFx2`` inner stages. The commits
after 81163cb change documents only. The clone lay beside the locked
limits, so sign-off compared them (``lock`` passes). The run goes on to
the kit update ECO (E19), which has its own record.

The stage times are listed in the following table (``logs/times.txt``).

=======================================  ==========
Stage                                    Time
=======================================  ==========
Synthesis to floorplan                   2.6 min
Global placement                         6.1 min
Legal placement, ``scan_en`` tree        1.2 min
Clock trees                              9.8 min
Repair after the trees                   5.9 min
Global route and repair                  4.4 min
Detailed route, 10 passes, 14 threads    35.1 min
Clock slew, routed repair                6.2 min
Routing of 352 changed nets, one round   19.7 min
Fill, swaps, views, GDS                  7.6 min
Sign-off, 8 jobs                         21.5 min
=======================================  ==========

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS eqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against R17
(``runs/excerpts/r19_signoff.txt``, ``runs/excerpts/r19_worst_paths.txt``).

==========================================  =========================  =========================
Figure                                      R17                        R19
==========================================  =========================  =========================
Setup WNS, ``func`` at SS                   +29.9 ps                   +19.8 ps
Setup WNS, ``scan_shift`` at SS             +43.9 ps                   +37.0 ps
Hold WNS, ``func`` at FF                    +5.1 ps                    +8.9 ps
Hold WNS, ``scan_shift`` at SS and FF       +8.4 ps, +5.1 ps           +9.9 ps, +8.9 ps
Data slew, worst pin                        287.2 ps at FF             244.0 ps at SS
Clock pin slew at TT, worst pin             49.8 ps                    50.5 ps
Clock leaves split after routing            2                          0
Static IR drop, VDD and VSS                 1.63%, 2.07%               1.63%, 2.07%
Cell area                                   8,017 um2                  8,049 um2
Wire length                                 519.5 mm                   522.2 mm
Power, workload                             49.83 mW                   49.74 mW
Detailed route markers                      0                          0
==========================================  =========================  =========================

The drop figures are static, with ideal supplies on the ten M9 pin shapes
of each rail, and rest on the abstract SRAM power, so they are estimates.

3. Own checks
=============

Scan shift (16 chains, 1,382 cycles), the SLVT share (3.29%), the
floorplan (16 of 16) and the four-state run pass. The clock report fails
on one item (``runs/excerpts/r19_own_checks.txt``):

.. code-block:: text

   slow  clk   registers   9880  insertion min  301.3 mean  355.1 max  410.3 ps  spread  109.0 ps
   slow  aclk mean against clk mean    8.3 ps
   fast  aclk mean against clk mean   11.2 ps
   CLOCK FAIL: aclk mean 11.2 ps from clk at fast, over 10.0 ps

The register spread at SS is now 109.0 ps against the plan's 116.3 ps
(R17: 202.2 ps), and ``aclk`` is 8.3 ps ahead of ``clk`` at SS (R17:
11.7 ps). At FF it is 11.2 ps ahead, 1.2 ps over the plan's 10 ps. The
tree stage balanced the two means on the placement estimate at SS alone,
and ended with ``aclk`` 2.8 ps ahead. Routing moved ``aclk`` a further
5.5 ps ahead at SS (R17: 3.9 ps). The two trees are built of different
stages (``aclk`` of eight delay stages at its root, three of them swapped
to ``BUFx2``, and ``clk`` of the ``BUFx12`` trunk with its delay stages),
so their delays do not scale alike from SS to FF, and the gap is 2.9 ps
wider at FF. The balance must aim between the two corners, with the
routed shift of about 5 ps allowed for, to meet the 10 ps at both.

4. SRAM clock taps
==================

The tree stage put the SRAM clock pins 26.5 to 46.4 ps ahead of the mean
register arrival on the estimate. Routed at SS, the descriptor SRAMs are
19.0 to 33.0 ps ahead, but the link SRAMs are 13.1 ps ahead (bank 3) to
6.1 ps behind (bank 2). Between the estimate and the routed extraction the
link SRAMs lost 20 to 42 ps of lead and the descriptor SRAMs 4 to 13 ps.
Three of the four link taps hang on one delay stage net of the trunk
(``delaynet_26_clk``), 33.5 to 56.8 um away. The cause of the larger loss
has not been traced. The register spread still passes, and the worst hold
path at FF is bank 0's link SRAM write data (``link_drain_data[12]`` to the
SRAM, +8.9 ps), whose SRAM clock arrives 2.1 ps after the mean at SS. The
plan asks for every SRAM clock ahead of the registers that drive it, which
the link SRAMs of banks 0 to 2 miss.

5. Margins
==========

The plan's margins after routing (section 7.5) are +30 ps of setup and
+8 ps of hold. R19 meets the hold margin (+8.9 ps at FF, +9.9 ps in
``scan_shift`` at SS) and misses the setup margin in ``func`` by 10.2 ps
(+19.8 ps). The routed repair reached +31.1 ps on the extraction, and the
routing of its 352 changed nets took 11.3 ps of it (the flow's own
figures, ``reports/5_4_repair.txt``):

.. code-block:: text

   timing, ps             setup WNS  setup TNS  hold WNS SS  hold TNS SS  hold WNS FF  hold TNS FF
   routed, func               -49.0      -49.0          5.0          0.0        -11.9        -26.7
   repaired, func              31.1        0.0         15.8          0.0         10.1          0.0
   routed, func                19.8        0.0         15.0          0.0          8.9          0.0

The worst setup path runs from ``reserve_select[25]`` through a fanout of
26 to consumer 3's head clock gate enable. The launching register's clock
comes through the ``clk_regs`` trunk and its six delay stages at 368.6 ps,
while the gate's clock arrives at 216.5 ps, 152.1 ps earlier. The tree
builder puts every clock gate ahead by the depth of its own gated tree,
and the enable paths pay for it. This is the cause that the gate enable
paths carry by margin and that the flow does not yet reduce. No clock
leaf was split after routing (``5_3_clock``: no pin over 57 ps at TT).

6. Global route endpoint
========================

The report after global route read -21.8 ps on consumer 5's request gate
enable (``reports/5_1_grt.txt``), as in the preview of the same flow. Its
path is an input port path: ``cons_req_valid[5]`` enters on the south edge
at x = 136.7 um, passes a hold buffer of 106 ps, and ``place4005``
(``BUFx2``) drives a 70 um net to the gate logic at x = 67 um. Routed
globally, that net carries 24.2 fF and reaches the far load with 210.5 ps
of slew, against 16.0 fF and 96.3 ps on the placement estimate. The
routed extraction read -49.0 ps, and the routed repair recovered it.

7. Release bars, DRC draws and views
====================================

``signoff run signoff/eqm.toml --release`` on R19's build folder passed
(``SIGNOFF PASS eqm: 29 passed``, ``runs/excerpts/r19_release.txt``), with
the record check comparing the 21 figures that R19 wrote to
``runs/signoff.csv``. The own clock report's row in ``signoff/pending`` is
under a key of the project's own, which the release bars do not read.

The DRC deck samples 62 of the die's 308 windows a run. Besides the
default draw of the run, ``--seed 2`` and ``--seed 3`` were drawn, each
with its own ``--out``, and ``scripts/drc_windows.py`` lists the windows
and markers of each draw (``runs/excerpts/r19_drc_draws.txt``). The window
edges are approximate, because a window keeps whole the shapes that cross
its edge. The results are listed in the following table.

=======  ===========  ==============  ==============
Draw     Windows      Judged markers  Stock markers
=======  ===========  ==============  ==============
Default  62           0               44,829
Seed 2   62           0               46,814
Seed 3   62           0               46,297
=======  ===========  ==============  ==============

The stock markers lie in 15 or 16 rules that the kit's own blocks break
too, which the deck does not judge. R19's views, written by the run, were
copied and read back in fresh sessions (``make views-read``,
``runs/excerpts/r19_views_read.txt``). The flat read-back gave the same
worst slacks as sign-off to within 0.4 ps (``runs/views_handoff.rst``,
section 7).
