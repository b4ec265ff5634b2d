.. ----------------------------------------------------------------------------
.. e19_clean_eco.rst : kit update ECO of the clean make signoff run R19
.. ----------------------------------------------------------------------------

=================================================
E19 Kit update ECO on R19, clean ``make signoff``
=================================================

1. Run
======

E19 is the ECO step of R19's ``make signoff`` (clean clone of commit
fe505e1, ``build/`` empty). ``make eco`` read R19's final database, derived
the banned cells and the scaled extraction rules from the installed kit,
and ran the flow's last stages twice: a first pass with the kit edits, a
second repair on the extraction of the first pass's routes, then fill,
threshold swaps, views and GDS. ``signoff/eqm_eco.toml`` then signed it
off, and the own checks ran on its layout. The lock was compared.

The steps are listed in the following table (``eco/logs/times.txt``,
``eco/reports/5_4_repair.txt`` and its twin under ``eco/second``).

=====================================  ==========  ==========  ==========  ==========
Step                                   Time        Cells       Nets        Setup, SS
=====================================  ==========  ==========  ==========  ==========
R19 under the scaled RC                --          --          --          -12.5 ps
Clock slew at TT, scaled               1.4 min     0 leaves    --          --
Banned cells replaced                  --          591         --          -39.3 ps
First repair                           6.3 min     1,302       2,838       +30.2 ps
Routing, round 1 (stopped)             18.7 min    --          3,194       --
Routing, round 2                       24.1 min    --          3,204       -16.4 ps
Second repair                          6.5 min     26          56          +30.3 ps
Routing of its changes                 18.1 min    --          125         +10.9 ps
Fill, swaps, views, GDS                7.8 min     --          --          +10.9 ps
=====================================  ==========  ==========  ==========  ==========

No clock pin was over 57 ps at TT under the scaled RC, so neither pass
split a leaf. The first routing round stopped on a pin without access
point, the same pin as in E17:

.. code-block:: text

   DRT-1231 on u_dequeue.g_consumer\[7\].second_meta\[20\]$_DFF_P_/SE

The flop and its ``scan_en`` leaf are untouched by the ECO. The second
round cleared the wires of 10 nets on it and its row neighbours and routed
clean. The stop on the same untouched pin in E17 and E19, on two
different frozen layouts, points at that flop's place in its row, but its
cause has not been traced. Threshold swaps found nothing to do on the
filled layout. ``scripts/check_eco.py`` passed: no banned instance among
94 banned cells, no macro or pin moved, and 99.98% of the 55,834 kept
cells in place (11 moved).

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS eqm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against E17
(``runs/excerpts/e19_signoff.txt``).

==========================================  ====================  ====================
Figure                                      E17                   E19
==========================================  ====================  ====================
Setup WNS, ``func`` at SS                   +11.1 ps              +11.2 ps
Setup WNS, ``scan_shift`` at SS             --                    +39.0 ps
Hold WNS, ``func`` at FF                    +6.0 ps               +8.3 ps
Hold WNS, ``scan_shift`` at SS and FF       +13.8 ps, +6.0 ps     +13.8 ps, +8.3 ps
Clock pin slew at TT, worst pin             54.4 ps               56.1 ps
Data slew, worst pin                        301.0 ps at FF        249.3 ps at SS
Static IR drop, VDD and VSS                 1.63%, 2.07%          1.63%, 2.07%
Kept cells in place                         99.98%                99.98%
Cell area                                   8,058 um2             8,095 um2
Power, workload                             50.17 mW              50.08 mW
Detailed route markers                      0                     0
==========================================  ====================  ====================

The worst setup path is again a consumer head clock gate enable
(``reserve_select[25]`` to ``u_dequeue.g_consumer[4].u_head_gate``), and
the worst hold at FF is a queue-table head hop between queues 42 and 31
(``runs/excerpts/e19_worst_paths.txt``). The drop and power figures rest
on the abstract SRAM power and are estimates. The clock pin slew stays
under the 60 ps limit, and the 53 ps that the plan builds the frozen
design for (R19: 50.5 ps) grew by 11% under the kit update. The DRC was
drawn three times, the default draw of the run and ``--seed 2`` and
``--seed 3`` (``runs/excerpts/e19_drc_draws.txt``).

3. Paths the ECO left alone
===========================

``scripts/touched.py`` found 2,044 of 57,143 cells and 3,281 of 54,416
nets changed against R19. ``scripts/untouched_paths.tcl`` timed every
endpoint of E19 and of R19 under the scaled extraction (``eco/5_3_route.spef``),
and an endpoint counts as untouched when neither worst path has a pin on a
changed cell or net. The figures of the ``func`` mode are listed in the
following table (``runs/excerpts/e19_untouched.txt``). The near endpoints
are those within 50 ps of failing in R19.

====================================  ==========  ==========  ==========
Figure, ``func``                      Setup, SS   Hold, SS    Hold, FF
====================================  ==========  ==========  ==========
Endpoints, untouched                  17,584      19,397      19,414
Worst untouched, E19                  +34.0 ps    +14.2 ps    +8.4 ps
Worst of the same endpoints, R19      +34.7 ps    +14.4 ps    +9.5 ps
Moved over 5 ps                       1,033       594         91
Near endpoints                        9           4,052       12,405
Moves of near endpoints               -1.9 to     -4.5 to     -6.8 to
                                      +101.1 ps   +3.0 ps     +7.0 ps
====================================  ==========  ==========  ==========

The worst untouched endpoints stay within 1.1 ps of R19's. Near-critical
untouched endpoints still move by up to 7 ps of hold at FF, through the
coupling of rerouted neighbours, as in E17. In ``scan_shift`` the untouched
hold endpoints near failure moved by -2.3 to +1.2 ps at FF.

4. Own checks
=============

Scan shift (16 chains), the SLVT share (3.50%), the floorplan (16 of 16)
and the four-state run pass. The clock report fails on the ``aclk``
balance at both corners (``runs/excerpts/e19_own_checks.txt``):

.. code-block:: text

   slow  clk   registers   9880  insertion min  311.7 mean  364.9 max  426.4 ps  spread  114.7 ps
   slow  aclk mean against clk mean   12.3 ps
   fast  aclk mean against clk mean   13.5 ps
   CLOCK FAIL: aclk mean 12.3 ps from clk at slow, over 10.0 ps
   CLOCK FAIL: aclk mean 13.5 ps from clk at fast, over 10.0 ps

The kit update's wire capacitance slowed the ``clk`` tree by 9.8 ps at SS
and the ``aclk`` tree by 5.8 ps, so the gap that R19 left (8.3 and
11.2 ps) widened by 4 ps at SS and 2.3 ps at FF. The register spread
(114.7 ps against 116.3 ps) still passes. The ECO repairs timing and does
not rebalance the trees, so the balance has to be met with room in the
frozen design. ``make signoff`` therefore ended with an error, after both
sign-off runs had passed.

5. Release bars, DRC draws and views
====================================

``signoff run signoff/eqm_eco.toml --release`` on E19's build folder
passed (``SIGNOFF PASS eqm_eco: 30 passed``,
``runs/excerpts/e19_release.txt``), with the record check comparing E19's
recorded figures. Besides the
default draw of the run, the DRC was drawn with ``--seed 2`` and
``--seed 3`` (``runs/excerpts/e19_drc_draws.txt``). The results are listed
in the following table.

=======  ===========  ==============  ==============
Draw     Windows      Judged markers  Stock markers
=======  ===========  ==============  ==============
Default  62           0               45,705
Seed 2   62           0               47,744
Seed 3   62           0               47,383
=======  ===========  ==============  ==============

E19's views were written by ``make eco-views`` from E19's database, since
the run keeps none for the ECO, and read back in fresh sessions
(``runs/excerpts/e19_views_read.txt``, ``runs/views_handoff.rst``,
section 7).
