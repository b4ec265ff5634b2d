.. ----------------------------------------------------------------------------
.. r26_clean_signoff.rst : clean sign-off run of commits 1e94f58 and 4e68aa7
.. ----------------------------------------------------------------------------

=========================================================================
R26 and E26 The clean sign-off run with the shift repair held as sign-off
=========================================================================

1. How R26 was run
==================

R26 started as ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 1e94f58, with ``build/`` empty, 8 threads for every flow step and
14 for detailed routing. Against R25 its flow has the run-time SEQ
libraries without the clock gates' enable condition and the routed
repair's shift mode timed with ``scan_en`` and ``scan_mode`` held (commit
2f638ee). The flow's steps took 178 minutes to GDS on this machine, 64 of
them in detailed routing (``logs/times.txt``).

After the final stage, probe R26m (a copy of the build folder, section 3)
showed that threshold swaps aimed at the plan's 30 ps reach it on this
layout. ``make signoff`` was stopped while it wrote the views, the change
was committed (4e68aa7), and the clone was moved to that commit. Commits
1e94f58 and 4e68aa7 differ in ``flow/final_timing.tcl``, documents and
``flow/ci_checks.tcl`` (which no stage reads), so every stage stamp up to
``6_1_fill`` matched and make ran again from the final stage
(``6_2_timing``) on. The steps of ``make signoff`` then ran by hand in its
order for each level: the views, sign-off with ``--record``, the own
checks; the ECO was built alongside the frozen design's sign-off, with
``make eco`` alone in the build folder's stamps (a first ``make eco``
started beside ``make views`` stopped at once when both makes rewrote the
same stamp file, and was started again alone).

2. The frozen design
====================

Sign-off recorded its figures (``runs/excerpts/r26_signoff.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 588 s
   SIGNOFF PASS eqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars passed as well (``signoff run signoff/eqm.toml --release``,
its own ``--out``; ``runs/excerpts/r26_release.txt``):

.. code-block:: text

   SIGNOFF PASS eqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passes (``runs/excerpts/r26_own_checks.txt``): scan shift on
16 chains, SLVT 3.00%, the clock report, the gate leads (47.7 ps at worst,
enable slack +38.4 ps), the floorplan and the four-state run. The main
figures are listed in the following table against R25 (sign-off's figures
unless an own check is named).

==========================================  ======================  ======================
Figure                                      R25                     R26
==========================================  ======================  ======================
Setup WNS, ``func`` at SS                   +12.4 ps                +38.4 ps
Setup WNS, ``scan_shift`` at SS             +88.5 ps                +63.5 ps
Hold WNS, ``func`` at SS / TT / FF          +18.1 / +15.4 / +9.4    +18.6 / +15.4 / +9.6 ps
Hold WNS, ``scan_shift`` at SS / TT / FF    +1.3 / -1.5 / -4.9      +18.6 / +15.4 / +9.6 ps
Port register skew, ``clk``, SS             43.5 ps                 43.5 ps
``clk`` mean insertion at SS (own)          259.5 ps                259.5 ps
``clk`` register spread at SS (own)         90.5 ps                 90.5 ps
``aclk`` against ``clk``, SS and FF (own)   5.4 behind, 0.5 behind  5.4 behind, 0.5 behind
Worst gate lead on its registers (own)      47.7 ps                 47.7 ps
Cell area                                   7,948 um2               7,948 um2
Wirelength                                  489,960 um              489,956 um
Power, workload                             52.31 mW                52.31 mW
Static IR drop, worst rail                  2.07%                   2.07%
==========================================  ======================  ======================

The layout up to the routed repair is R25's (same placement, tree and
routes), since R25 and R26 share every stage input before the routed
repair. The routed repair now sees the shift mode's hold as sign-off does
(-9.0 ps at SS and -8.3 ps at FF before the repair, +18.3 and +10.0 ps
after; ``runs/excerpts/r26_repair.txt``), as in probe R25b.

3. The setup margin
===================

Routing the repair's 331 changed nets and 17 split-wire nets took setup
from +38.8 to +11.6 ps, on the path of the R25 record's section 3 (a hold
delay cell, ``hold8942``, driving two loads 25 um apart). With the final
swaps aimed at 30 ps (commit 4e68aa7), 18 swaps took the filled layout to
+38.4 ps with hold unchanged (+18.2 ps at SS and +9.6 ps at FF, flow's own
timing), and sign-off reads +38.4 ps. Seventeen swaps change only the
threshold flavour. One, ``hold8942``, is ``HB4xp67_ASAP7_75t_R`` to
``BUFx4_ASAP7_75t_SL``: the resizer counts them as equivalent, both are
0.378 um wide, and the existing vias of both pins land on the new cell's
pins (read from the database); ``flow/same_wires.py`` found no wire
changed, and sign-off's ``lvs`` and ``drc`` groups pass. The hold on that
path is not the worst after the swap. The worst ``func`` setup path now
runs from ``reserve_select[50]`` to the enable of a consumer 3 head clock
gate (``runs/excerpts/r26_worst_paths.txt``).

4. Kit update ECO on R26 (E26)
==============================

``make eco`` ran on R26's final database at commit 4e68aa7. The kit edits
replaced the 591 banned four-input cells, and ``scripts/check_eco.py``
passes (no banned cell, no macro or pin moved, 99.97% of kept cells in
place). The first pass repaired setup to +42.1 ps and its routing left
+18.7 ps; the second pass repaired to +42.3 ps; the filled layout read
+27.8 ps and the swaps aimed at 30 ps left +30.5 ps, with hold at +22.7 ps
(SS) and +9.1 ps (FF), all on the flow's own timing with the scaled
extraction. Sign-off passed (``runs/excerpts/e26_signoff.txt``):
``SIGNOFF PASS eqm_eco: 29 passed``, and every own check passes
(``runs/excerpts/e26_own_checks.txt``). Not run on E26: the release bars,
DRC draws with other seeds, the views' read-back and their repeated build.
