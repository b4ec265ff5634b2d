.. ----------------------------------------------------------------------------
.. e17_clean_eco.rst : kit update ECO of the clean make signoff run
.. ----------------------------------------------------------------------------

=================================================
E17 Kit update ECO on R17, clean ``make signoff``
=================================================

1. Run
======

E17 is the ECO step of R17's ``make signoff`` (commit 1e7de71, clean
checkout, ``build/`` empty). ``make eco`` read R17's final database, derived
the banned cells and the scaled extraction rules from the installed kit,
and ran the flow's last stages twice: a first pass with the kit edits, a
second repair on the extraction of the first pass's routes, then fill,
threshold swaps, views and GDS. ``signoff/eqm_eco.toml`` then signed it
off, and the own checks ran on its layout. As for R17, the clone lay
outside the folder of the locked limits, so the lock was not applicable.

The steps are listed in the following table (``eco/logs/times.txt``,
``eco/reports/5_4_repair.txt`` and its twin under ``eco/second``).

=====================================  ==========  ==========  ==========  ==========
Step                                   Time        Cells       Nets        Setup, SS
=====================================  ==========  ==========  ==========  ==========
R17 under the scaled RC                --          --          --          +0.6 ps
Clock slew at TT, scaled               1.3 min     0 leaves    --          --
Banned cells replaced                  --          591         --          -17.3 ps
First repair                           4.1 min     1,278       2,800       +31.4 ps
Routing, round 1 (stopped)             13.7 min    --          3,116       --
Routing, round 2                       17.2 min    --          3,126       +4.7 ps
Second repair                          5.6 min     24          53          +30.3 ps
Routing of its changes                 16.4 min    --          131         +11.1 ps
Fill, swaps, views, GDS                7.2 min     --          --          +11.1 ps
=====================================  ==========  ==========  ==========  ==========

No clock pin was over 57 ps at TT under the scaled RC, so neither pass
split a leaf. The first routing round stopped on a pin without access
point:

.. code-block:: text

   DRT-1231 on u_dequeue.g_consumer\[7\].second_meta\[20\]$_DFF_P_/SE

The flop and its ``scan_en`` leaf are untouched by the ECO. The second
round cleared the wires of 10 nets on it and its row neighbours and routed
clean. Threshold swaps found nothing to do on the filled layout.
``scripts/check_eco.py`` passed: no banned instance among 94 banned cells,
no macro or pin moved, and 99.98% of the 55,195 kept cells in place (11
moved).

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS eqm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against E13 and E16
on R13 (``runs/excerpts/e17_signoff.txt``).

==========================================  ====================  ====================  ====================
Figure                                      E13                   E16                   E17
==========================================  ====================  ====================  ====================
Setup WNS, ``func`` at SS                   +6.9 ps               +6.1 ps               +11.1 ps
Hold WNS, ``func`` at FF                    -2.4 ps               +1.7 ps               +6.0 ps
Hold WNS, ``scan_shift`` at SS              pass                  -4.6 ps               +13.8 ps
Clock pin slew at TT, worst pin             76.9 ps               pass                  54.4 ps
Data slew, worst pin                        375.1 ps              374.2 ps              301.0 ps at FF
Static IR drop, VDD and VSS                 1.63%, 2.07%          --                    1.63%, 2.07%
Kept cells in place                         99.99%                99.99%                99.98%
Power, workload                             50.20 mW              --                    50.17 mW
==========================================  ====================  ====================  ====================

The worst setup path is again a consumer head clock gate enable
(``reserve_select[25]`` to ``u_dequeue.g_consumer[0].u_head_gate``), and
the worst hold at FF the same producer scan hop as in R17. The drop and
power figures rest on the abstract SRAM power and are estimates.

3. Paths the ECO left alone
===========================

``scripts/touched.py`` found 2,016 of 56,479 cells and 3,212 of 53,752
nets changed against R17. ``scripts/untouched_paths.tcl`` timed every
endpoint of E17 and of R17 under the scaled extraction, and an endpoint
counts as untouched when neither worst path has a pin on a changed cell or
net. The figures of the ``func`` mode are listed in the following table
(``runs/excerpts/e17_untouched.txt``). The near endpoints are those within
50 ps of failing in R17.

====================================  ==========  ==========  ==========
Figure, ``func``                      Setup, SS   Hold, SS    Hold, FF
====================================  ==========  ==========  ==========
Endpoints, untouched                  18,056      19,379      19,372
Worst untouched, E17                  +31.7 ps    +20.4 ps    +6.0 ps
Worst of the same endpoints, R17      +12.3 ps    +17.6 ps    +6.3 ps
Moved over 5 ps                       886         591         39
Near endpoints                        15          4,092       12,647
Moves of near endpoints               -9.2 to     -5.2 to     -6.8 to
                                      +99.4 ps    +8.6 ps     +9.4 ps
====================================  ==========  ==========  ==========

Worst hold at FF on the untouched endpoints stays within 0.3 ps of R17's.
Near-critical untouched endpoints still move by up to 9 ps of setup and
7 ps of hold, because a kept wire's coupling changes when its neighbours
are routed again (run E15). In ``scan_shift`` the untouched hold endpoints
near failure moved by -3.1 to +1.3 ps at FF.

4. Own checks
=============

Scan shift (16 chains), the SLVT share (3.60%), the floorplan (16 of 16)
and the four-state run pass. The clock report fails as on R17
(``runs/excerpts/e17_own_checks.txt``):

.. code-block:: text

   slow  clk   registers   9880  insertion min  215.0 mean  360.8 max  428.4 ps  spread  213.4 ps
   CLOCK FAIL: clk register spread 213.4 ps at SS over 116.3 ps
   CLOCK FAIL: aclk mean 16.2 ps from clk at slow, over 10.0 ps
   CLOCK FAIL: aclk mean 13.8 ps from clk at fast, over 10.0 ps

The cause is R17's, the bank 2 descriptor SRAM tapped far ahead of the
mean and the coarse ``aclk`` balance, and the kit update's capacitance
widened both. ``make signoff`` therefore ended with an error, after both
sign-off runs had passed.
