.. ----------------------------------------------------------------------------
.. r24_clean_signoff.rst : clean sign-off run of commit c7cef1d
.. ----------------------------------------------------------------------------

=============================================================
R24 and E24 The clean sign-off run with edited nets estimated
=============================================================

1. Run R24: the frozen design
=============================

R24 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
c7cef1d, with ``build/`` empty, 8 threads for every flow step and 14 for
detailed routing. Against R23 its flow changes one thing: the routed
repair estimates again every net whose pins changed since routing (R23
record, section 3). The flow took 77 minutes to GDS. Its routed repair
database is byte-identical to probe R23p's ``5_4_repair.odb``, and its
routed repair and final figures equal R23p's
(``runs/excerpts/r24_repair.txt``).

Sign-off ran as the next step of ``make signoff`` and recorded its figures
(``runs/excerpts/r24_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS eqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It compared the lock and wrote its figures to ``runs/signoff.csv``. Every
own check passes (``runs/excerpts/r24_own_checks.txt``): scan shift on 16
chains, SLVT 3.26%, the floorplan (16 of 16), the four-state run and the
clock report. The main figures are listed in the following table against
R22, the last frozen design signed off (sign-off's figures unless the own
clock report is named).

==========================================  ======================  ======================
Figure                                      R22                     R24
==========================================  ======================  ======================
Setup WNS, ``func`` at SS                   +24.7 ps                +8.8 ps
Setup WNS, ``scan_shift`` at SS             +46.7 ps                +46.8 ps
Hold WNS, ``func`` at FF                    +10.1 ps                +10.1 ps
Hold WNS, ``scan_shift`` at SS              +19.1 ps                +19.4 ps
Port register skew, ``clk``, SS / FF        38.3 / 20.3 ps          38.4 / 20.3 ps
Clock pin slew at TT, worst pin             46.5 ps                 46.3 ps
Data slew, worst pin                        309.6 ps at FF          255.8 ps at SS
``clk`` register spread at SS (own)         106.6 ps                106.7 ps
``aclk`` against ``clk``, SS and FF (own)   7.2 behind, 0.1 ahead   7.2 behind, 0.1 ahead
Cell area                                   8,044 um2               8,043 um2
Wirelength                                  521,802 um              521,999 um
Power, workload                             49.69 mW                49.69 mW
Static IR drop, VDD / VSS                   1.63% / 2.07%           1.63% / 2.07%
==========================================  ======================  ======================

The worst data slew fell from 309.6 ps at FF to 255.8 ps at SS, on the
input of a split buffer (``place4230_split/A``), under the 276 ps that the
plan leaves for the kit update. Setup lost 15.9 ps against R22, and the
plan's margin of +30 ps after routing is missed by 21.2 ps (section 2).

2. The setup margin: cause
==========================

The worst setup path runs from ``enq_queue[3]`` through two placement
buffers (``place4233``, 35 loads, and ``place4231``, a ``BUFx5`` with 26)
into queue 39's head clock gate enable (``runs/excerpts/r24_worst_paths.txt``).
One of ``place4231``'s loads is ``place4230``, whose net (``net4230``) the
routed repair split at 279.1 ps, 3.1 ps over the split target. The split
placed ``place4230_split`` at the centre of its 18 loads, about 90 um from
``place4231``, so the select net of the critical path (``net4231``) gained
a second buffer input and a long branch, and it was routed again. The
same path was timed in read-only sessions on the final databases of R22
and R24 with their own extraction (``6_final.spef``) at SS, as listed in
the following table.

===========================================  ============  ============
Path ``enq_queue[3]`` to queue 39's head     R22           R24
gate enable, SS
===========================================  ============  ============
``net4231``: loads, total capacitance        25, 33.5 fF   26, 41.8 fF
``net4231``: wire capacitance                19.9 fF       27.5 fF
Slew at ``place4231/Y``                      80.2 ps       93.8 ps
Delay of ``_67877_`` (``OR3x1``, next gate)  97.8 ps       141.6 ps
Slack                                        +51.4 ps      +8.8 ps
===========================================  ============  ============

Every other stage of the path is within 1.2 ps of R22's, so the 42.6 ps
lost on it come from the rerouted select net. The repair reached +42.4 ps
on the flow's own timing and routing its 305 changed nets left +8.8 ps
(R22: +43.1 to +24.7 ps), and R23, without the re-estimate, had +11.8 ps
on the same path.

A split that keeps its second buffer beside the first, so that the far
group's wire is driven by the new buffer and not by the upstream net,
would leave the upstream net almost as routed. That has not been written
or run: the frozen flow does not change after the recorded run, and a new
clean run was not started.

3. Kit update ECO on R24 (E24)
==============================

``make signoff`` then ran ``make eco`` on R24's final database and
``signoff run signoff/eqm_eco.toml --record`` on its result
(``runs/excerpts/e24_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS eqm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It compared the lock and wrote its figures to ``runs/signoff.csv``. The
ECO's own targets pass (``scripts/check_eco.py``: no banned cell among 94,
no macro or pin moved, 99.99% of 55,728 kept cells in place, 8 moved).

The kit edits replaced every banned cell (560 ``OAI`` and 31 ``AOI``
four-input cells). The first repair pass split one data net, ``net4231``
(276.1 ps under the scaled extraction), estimated 2,036 edited nets again,
changed 1,304 cells and 2,854 nets, and routed them in one round with no
DRT-1231 stop, which took setup from +42.8 to -39.1 ps on the flow's own
timing. The second pass changed 17 cells and 33 nets and routed them in
one round, leaving -38.5 ps after fill, and the threshold swaps on the
critical paths then gave +9.8 ps (``eco/reports/6_final_timing.txt``).
The main figures are listed in the following table against E22.

==========================================  ======================  ======================
Figure                                      E22                     E24
==========================================  ======================  ======================
Sign-off                                    FAIL, electrical        PASS
Setup WNS, ``func`` at SS                   +7.1 ps                 +9.8 ps
Setup WNS, ``scan_shift`` at SS             +31.5 ps                +30.6 ps
Hold WNS, FF (both modes)                   +8.0 ps                 +8.4 ps
Hold WNS, ``scan_shift`` at SS              +9.3 ps                 +8.4 ps
Port register skew, ``clk``, SS             40.1 ps                 40.3 ps
Clock pin slew at TT, worst pin             50.2 ps                 50.0 ps
Data slew, worst pin                        326.2 ps at FF (fail)   241.7 ps at SS
Cell area                                   8,092 um2               8,089 um2
Wirelength                                  523,917 um              523,875 um
Power, workload                             50.03 mW                50.03 mW
Static IR drop, worst rail                  2.07%                   2.07%
==========================================  ======================  ======================

The data slew class is closed at both levels: the worst pin of E24 reads
241.7 ps at SS (``_46926_/A2``) and 238.3 ps at FF, against 320 ps.

``scripts/touched.py`` found 2,039 of 57,034 cells and 3,254 of 54,307
nets changed against R24. ``scripts/untouched_paths.tcl`` timed every
endpoint of E24 and of R24 under the scaled extraction
(``eco/5_3_route.spef``); an endpoint counts as untouched when neither
worst path has a pin on a changed cell or net, and the near endpoints are
those within 50 ps of failing in R24 (``runs/excerpts/e24_untouched.txt``).

====================================  ==========  ==========  ==========
Figure, ``func``                      Setup, SS   Hold, SS    Hold, FF
====================================  ==========  ==========  ==========
Endpoints, untouched                  17,411      19,164      19,208
Worst untouched, E24                  +45.6 ps    +8.4 ps     +8.5 ps
Worst of the same endpoints, R24      +48.4 ps    +12.1 ps    +8.9 ps
Near endpoints                        6           4,119       12,428
Moves of the near endpoints           -2.8 to     -4.2 to     -9.1 to
                                      +45.4 ps    +3.4 ps     +6.1 ps
====================================  ==========  ==========  ==========

In ``scan_shift`` the worst untouched hold reads +39.2 ps at SS (R24:
+39.2 ps) and +13.0 ps at FF (R24: +12.9 ps).

4. Release bars, DRC draws and views
====================================

Each level's release bars were run on the run's build folder, each with
its own ``--out``: ``signoff run signoff/eqm.toml --release`` passed
(``SIGNOFF PASS eqm: 29 passed``, the record check comparing R24's
recorded figures, ``runs/excerpts/r24_release.txt``), and
``signoff run signoff/eqm_eco.toml --release`` passed too
(``SIGNOFF PASS eqm_eco: 30 passed``, the record check comparing E24's
recorded figures, ``runs/excerpts/e24_release.txt``).

The DRC deck samples 62 of the die's 308 windows a run. Besides the
default draw, ``--seed 2`` and ``--seed 3`` were drawn at each level, each
with its own ``--out`` (``runs/excerpts/r24_drc_draws.txt``,
``runs/excerpts/e24_drc_draws.txt``).

=======  =======  ==============  ==============  ==============  ==============
Draw     Windows  R24 judged      R24 stock       E24 judged      E24 stock
=======  =======  ==============  ==============  ==============  ==============
Default  62       0               50,472          0               50,975
Seed 2   62       0               52,945          0               53,274
Seed 3   62       0               52,182          0               52,817
=======  =======  ==============  ==============  ==============  ==============

R24's views, written by the run, were read back in fresh sessions
(``make views-read``, ``runs/excerpts/r24_views_read.txt``). The flat
read-back gave sign-off's worst slacks within 0.1 ps (``func`` at SS:
setup +8.76 ps, hold +19.38 ps) except the ``scan_shift`` setup at SS,
+46.23 ps flat against sign-off's +46.8 ps, on a path from ``rst_n``.
E24's views were written after the run by ``make handoff-figures`` and
read back by ``make eco-views-read`` (``runs/excerpts/e24_views_read.txt``:
``func`` at SS, setup +9.76 ps, hold +8.39 ps; ``scan_shift`` setup at SS
+32.24 ps flat against sign-off's +30.6 ps).

5. What was not run or stays open
=================================

The flow at commit c7cef1d is the released flow, and nothing in it changed
after R24. The split of section 2 that would keep the setup margin, and
the unrouting of split wires against DRT-1231 (R22 record, section 3),
were not applied. The views of E24 were built once, after the run, and no
second build was compared with them.
