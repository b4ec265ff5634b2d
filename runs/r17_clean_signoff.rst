.. ----------------------------------------------------------------------------
.. r17_clean_signoff.rst : make signoff from a clean checkout, frozen design
.. ----------------------------------------------------------------------------

=========================================
R17 Clean ``make signoff``, frozen design
=========================================

1. Run
======

R17 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
1e7de71, with ``build/`` empty, 8 threads for every flow step and the
sign-off runs, and 14 for detailed routing. It rebuilt synthesis,
floorplan, placement, the trees, global and detailed routing, the routed
repair with its routing of changed nets, fill, threshold swaps, GDS and the
hand-off views, then ran ``signoff/eqm.toml`` and the own checks. The run
then goes on to the kit update ECO (E17), which has its own record. The
clone lay outside the folder that holds the locked limits, so sign-off
reported the lock as not applicable. ``signoff lock`` passes in the
repository at that commit.

The stage times are listed in the following table (``logs/times.txt``).

=======================================  ==========
Stage                                    Time
=======================================  ==========
Synthesis to floorplan                   1.7 min
Global placement                         6.1 min
Legal placement, ``scan_en`` tree        1.1 min
Clock trees                              7.8 min
Repair after the trees                   4.9 min
Global route and repair                  4.7 min
Detailed route, 8 passes, 14 threads     39.2 min
Clock slew, routed repair                5.1 min
Routing of 305 changed nets              16.3 min
Fill, swaps, views, GDS                  7.6 min
Sign-off, 8 jobs                         18.5 min
=======================================  ==========

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS eqm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The main figures are listed in the following table, against R13 (``runs/excerpts/r17_signoff.txt``,
``runs/excerpts/r17_worst_paths.txt``).

==========================================  =========================  =========================
Figure                                      R13                        R17
==========================================  =========================  =========================
Setup WNS, ``func`` at SS                   +5.5 ps                    +29.9 ps
Setup WNS, ``scan_shift`` at SS             +54.7 ps                   +43.9 ps
Hold WNS, ``func`` at FF                    +1.9 ps                    +5.1 ps
Hold WNS, ``scan_shift`` at SS and FF       +0.4 ps, --                +8.4 ps, +5.1 ps
Data slew, worst pin                        324.4 ps at FF, 12 over    287.2 ps at FF, none over
Clock pin slew at TT, worst pin             58.5 ps                    49.8 ps
Static IR drop, VDD and VSS                 1.63%, 2.07%               1.63%, 2.07%
Cell area                                   7,858 um2                  8,017 um2
Wire length                                 503.0 mm                   519.5 mm
Power, workload                             49.87 mW                   49.83 mW
Detailed route markers                      0                          0
==========================================  =========================  =========================

The worst setup path ends on consumer 0's head clock gate enable
(``reserve_select[48]`` to ``u_dequeue.g_consumer[0].u_head_gate``), and
the worst hold path at FF is a scan hop between producers 2 and 1. The
drop figures are static, with ideal supplies on the ten M9 pin shapes of
each rail, and rest on the abstract SRAM power, so they are estimates.

3. Own checks
=============

Scan shift (16 chains, 1,382 cycles), the SLVT share (3.39%), the
floorplan (16 of 16) and the four-state run pass. The clock report fails
(``runs/excerpts/r17_own_checks.txt``):

.. code-block:: text

   slow  clk   registers   9880  insertion min  209.4 mean  351.3 max  411.6 ps  spread  202.2 ps
   CLOCK FAIL: clk register spread 202.2 ps at SS over 116.3 ps
   CLOCK FAIL: aclk mean 11.7 ps from clk at slow, over 10.0 ps
   CLOCK FAIL: aclk mean 11.2 ps from clk at fast, over 10.0 ps

The report counts the eight SRAM clock pins among the ``clk`` sinks. The
registers alone span 306.3 to 411.6 ps (105.3 ps), within the plan's
116.3 ps. The spread comes from the SRAM taps. The tree stage accepted any
tap that put an SRAM pin 60 to 140 ps ahead of the mean, and bank 2's
descriptor SRAM took a branch 138.4 ps ahead on the placement estimate,
which it kept once routed (209.4 ps against 351.3 ps). The other seven
were 64.7 to 72.6 ps ahead on the estimate and 66 to 72 ps once routed, so
the estimate now tracks the routed lead within a few ps. With the late
registers 60 ps after the mean, the spread allows an SRAM lead of at most
about 55 ps, so the window must be narrowed to about 25 to 50 ps.

The ``aclk`` balance stops inserting ``BUFx4`` stages of about 25 ps when
``aclk`` is within 10 ps of ``clk`` on the estimate (7.8 ps here), and the
routed design moved the means 3.9 ps further apart. A finer last step is
needed.

4. Clock leaves
===============

The tree stage moved 442 leaf buffers to their sinks' centre and split
291 leaves, and the clock slew step still listed two leaves over 57 ps at
TT (queue 24's and queue 17's tail clocks, 61.4 and 58.3 ps), which the
routed repair split. Both nets drive ten flops and a ``BUFx4`` of a lower
level, which the tree stage did not count as leaves. A trial of the tree
stage on R17's placement that counts such mixed nets as leaves moved 524
buffers and split 444 leaves. It is in the flow after commit 1e7de71,
with an SRAM tap window of 25 to 50 ps (26.5 to 46.4 ps on R17's
placement) and an ``aclk`` balance that ends with ``BUFx2`` inner stages
(2.8 ps on R17's placement), and has not been routed.

5. Margins
==========

The plan's margins after routing (section 7.5) are +30 ps of setup and
+8 ps of hold. R17 meets the setup margin in ``func`` (+29.9 ps, 0.1 ps
short) and holds +43.9 ps in ``scan_shift``. Hold is +5.1 ps at FF in both
modes, on a scan hop, against the +8 ps target. The flow's own figure
after routing the changes was +5.1 ps as well, so the loss from +10.0 ps
at the repair came from the routing of the 305 changed nets and the two
leaves split after routing.

6. The changed tree stage through global route
==============================================

The flow of commit 81163cb was run through global routing on a clean
clone (``make grt``, not recorded) to see the changed tree stage. The tree
stage put the SRAM pins 26.5 to 46.4 ps ahead of the mean register
arrival and ``aclk`` 2.8 ps ahead of ``clk`` on the estimate. The repair
after the tree left +40.4 ps of setup and +9.2 ps of hold. Global route's
repair reached +35.1 ps, and the report after its incremental routing and
legalization read -21.8 ps on one endpoint (consumer 5's request gate
enable, the next at +26.4 ps) and -1.9 ps of hold at FF. That endpoint
was not read further, and the run was not routed.
