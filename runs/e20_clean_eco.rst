.. ----------------------------------------------------------------------------
.. e20_clean_eco.rst : kit update ECO of the clean make signoff run R20
.. ----------------------------------------------------------------------------

=================================================
E20 Kit update ECO on R20, clean ``make signoff``
=================================================

1. Run
======

E20 is the ECO step of R20's ``make signoff`` (clean clone of commit
36bfade, ``build/`` empty). ``make eco`` read R20's final database, derived
the banned cells and the scaled extraction rules from the installed kit,
and ran the flow's last stages twice: a first pass with the kit edits, a
second repair on the extraction of the first pass's routes, then fill,
threshold swaps and GDS. ``signoff/eqm_eco.toml`` then signed it off, and
the own checks ran on its layout. The lock was compared.

The steps are listed in the following table (``eco/logs/times.txt``,
``eco/reports/5_4_repair.txt`` and its twin under ``eco/second``).

=====================================  ==========  ==========  ==========  ==========
Step                                   Time        Cells       Nets        Setup, SS
=====================================  ==========  ==========  ==========  ==========
R20 under the scaled RC                --          --          --          -22.5 ps
Clock slew at TT, scaled               1.6 min     0 leaves    --          --
First repair                           6.2 min     1,290       2,818       +41.1 ps
Routing, round 1 (stopped)             20.9 min    --          3,046       --
Routing, round 2                       30.4 min    --          3,056       -25.5 ps
Second repair                          7.7 min     64          143         +42.6 ps
Routing of its changes                 20.3 min    --          356         +6.6 ps
=====================================  ==========  ==========  ==========  ==========

No clock pin was over 57 ps at TT under the scaled RC, so neither pass
split a leaf. The first routing round stopped on a pin without access
point, the same untouched pin as in E17 and E19:

.. code-block:: text

   DRT-1231 on u_dequeue.g_consumer\[7\].second_meta\[20\]$_DFF_P_/SE

The second round cleared the wires of 10 nets on it and its row neighbours
and routed clean. Its cause has not been traced. Both repairs now aim at
42 ps of setup, as the frozen flow's does, and both lost most of it once
their changes were routed: 66.6 ps in the first pass (the 3,056 nets of
about 1,290 changed cells) and 36.0 ps in the second (356 nets), against
19.4 ps in E19's second pass.

Threshold swaps found nothing to do on the filled layout.
``scripts/check_eco.py`` passed: no banned instance among 94 banned cells,
no macro or pin moved, and 99.96% of the 55,797 kept cells in place (23
moved).

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS eqm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against E19
(``runs/excerpts/e20_signoff.txt``, ``runs/excerpts/e20_worst_paths.txt``).

==========================================  ====================  ====================
Figure                                      E19                   E20
==========================================  ====================  ====================
Setup WNS, ``func`` at SS                   +11.2 ps              +6.6 ps
Setup WNS, ``scan_shift`` at SS             +39.0 ps              +28.9 ps
Hold WNS, ``func`` at FF                    +8.3 ps               +8.3 ps
Hold WNS, ``scan_shift`` at SS and FF       +13.8 ps, +8.3 ps     +16.2 ps, +8.3 ps
Clock pin slew at TT, worst pin             56.1 ps               55.8 ps
Data slew, worst pin                        249.3 ps at SS        257.2 ps at FF
Static IR drop, VDD and VSS                 1.63%, 2.07%          1.63%, 2.07%
Kept cells in place                         99.98%                99.96%
Cell area                                   8,095 um2             8,090 um2
Power, workload                             50.08 mW              50.09 mW
Detailed route markers                      0                     0
==========================================  ====================  ====================

The drop and power figures rest on the abstract SRAM power and are
estimates.

3. Paths the ECO left alone
===========================

``scripts/touched.py`` found 2,077 of 57,114 cells and 3,308 of 54,387
nets changed against R20. ``scripts/untouched_paths.tcl`` timed every
endpoint of E20 and of R20 under the scaled extraction
(``eco/5_3_route.spef``), and an endpoint counts as untouched when neither
worst path has a pin on a changed cell or net. The figures of the ``func``
mode are listed in the following table (``runs/excerpts/e20_untouched.txt``).
The near endpoints are those within 50 ps of failing in R20.

====================================  ==========  ==========  ==========
Figure, ``func``                      Setup, SS   Hold, SS    Hold, FF
====================================  ==========  ==========  ==========
Endpoints, untouched                  17,315      19,028      19,169
Worst untouched, E20                  +42.9 ps    +16.2 ps    +8.3 ps
Worst of the same endpoints, R20      +43.1 ps    +24.4 ps    +9.4 ps
Moved over 5 ps                       1,307       900         154
Near endpoints                        4           4,078       12,431
Moves of near endpoints               -2.0 to     -8.2 to     -6.4 to
                                      +1.2 ps     +7.7 ps     +5.5 ps
====================================  ==========  ==========  ==========

The worst untouched setup and FF hold endpoints stay within 1.1 ps of
R20's. At SS the worst untouched hold endpoint read 8.2 ps less than in
R20, and near-critical untouched endpoints move by up to 8 ps of hold,
through the coupling of rerouted neighbours, as in E17 and E19. In
``scan_shift`` the untouched hold endpoints near failure moved by -1.4 to
+0.6 ps at FF.

4. Own checks
=============

Scan shift (16 chains), the SLVT share (3.51%), the floorplan (16 of 16)
and the four-state run pass. The clock report fails on the ``clk``
register spread at SS (``runs/excerpts/e20_own_checks.txt``):

.. code-block:: text

   slow  clk   registers   9880  insertion min  311.4 mean  364.5 max  429.0 ps  spread  117.6 ps
   slow  aclk mean against clk mean    1.8 ps
   fast  aclk mean against clk mean    4.4 ps
   CLOCK FAIL: clk register spread 117.6 ps at SS over 116.3 ps

The ``aclk`` balance now passes at both corners under the kit update
(``aclk`` 1.8 ps behind at SS and 4.4 ps ahead at FF, against 12.3 and
13.5 ps ahead in E19). The ``clk`` register spread at SS fails by 1.3 ps.
The kit update's wire capacitance moved the latest register from 414.1 to
429.0 ps and the earliest from 303.7 to 311.4 ps, so R20's 110.5 ps grew
by 7.1 ps (E19: 109.0 to 114.7 ps). The ECO repairs timing and does not
rebuild the tree, so the room must be left in the frozen tree. ``make signoff`` therefore ended with an error, after both sign-off runs
had passed.

5. Release bars, DRC draws and views
====================================

E20's views were written by ``make eco-views`` from E20's database into a
folder outside the run, since the run keeps none for the ECO, and read
back in fresh sessions (``runs/excerpts/e20_views_read.txt``). The flat
read-back gave +6.57 ps of setup in ``func`` at SS (sign-off +6.6 ps),
+29.35 ps in ``scan_shift`` at SS (sign-off +28.9 ps, measured from the
budget reference register) and +8.27 ps of hold at FF (sign-off +8.3 ps).

``signoff run signoff/eqm_eco.toml --release`` on E20's build folder
passed (``SIGNOFF PASS eqm_eco: 30 passed``,
``runs/excerpts/e20_release.txt``), with the record check comparing E20's
recorded figures. The own clock report's row in ``signoff/pending`` is
under a key of the project's own, which the release bars do not read.
Besides the default draw of the run, the DRC was drawn with ``--seed 2``
and ``--seed 3`` (``runs/excerpts/e20_drc_draws.txt``). The results are
listed in the following table.

=======  ===========  ==============  ==============
Draw     Windows      Judged markers  Stock markers
=======  ===========  ==============  ==============
Default  62           0               45,893
Seed 2   62           0               47,420
Seed 3   62           0               47,483
=======  ===========  ==============  ==============
