.. ----------------------------------------------------------------------------
.. eco15_incremental_route.rst : kit update ECO routing its changed nets alone
.. ----------------------------------------------------------------------------

=====================================================
E15 Kit update ECO with only the changed nets routed
=====================================================

1. Cause
========

Every repair after routing (runs R12, R13, E13 and E14) removed every
signal wire and routed the whole design again inside the kept guides. The
first version of the repair step had kept the wires of unchanged nets, and
the detailed router stopped in its first pass (run R12):

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue_table.g_queue\[42\].g_valid.head_flops\[1\]$_DFF_P_/SE does not have access point

A second route of R09's saved database, in which nothing had changed,
reported the same error in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue_table.g_queue\[0\].g_valid.meta_flops\[16\]$_DFF_P_/D does not have access point

With wires in the database, the router's first three passes run
incrementally. Nets with wires stay as they are, and the others are routed
around them. The router reports ``DRT-1231`` when none of a pin's access
points lies inside the routing window that takes the pin up. Routing the
whole design again avoided the error, but moved setup by 40 to 115 ps and
hold by 7 to 56 ps on the worst paths (R12, E13, E14).

2. Fix
======

The repair step (``flow/route_repair.tcl``) now removes only the wires of
nets whose pins, cells or places changed, and writes ``5_4_repair.odb``
after the global router's incremental pass. A new step,
``flow/route_changes.tcl``, reads that database in a session of its own
and routes the nets without wires among the kept ones. The make recipe runs
it in rounds, at most four. A round that stops on ``DRT-1231`` exits with
code 3, the recipe takes the pins from the tool's error lines into
``5_4_clear.txt``, and the next round also removes the wires of the nets on
those cells and their two row neighbours (clock nets aside, unless the pin
is on one). The recipe fails on any other error, on an error line without a
pin, on a pin named a second time, after four rounds, and when the router
leaves a marker. A detailed route that has thrown ``DRT-1231`` is not run
again in the same session. Each round holds the route lock of the build
folder, because two detailed routes of this design do not fit in the
machine's memory at once.

No row neighbour is cleared ahead of routing. A changed cell's own nets are
changed nets already, and clearing the two neighbours of each of the 1,315
changed cells would have handed the nets of up to 2,630 more cells to the
router with no failure to answer.

Before the run the recipe was given a stand-in for OpenROAD that printed
error lines. It stopped on a pin named twice, on an error line that names
no pin, and after the fourth round, with these lines:

.. code-block:: text

   route: round 2
   DRT-1231 again on u_b/D
   route: round 1
   [ERROR DRT-1231] something else
   route: still stopping on pins after 4 rounds

On R13's database the clearing of one pin
(``g_queue[41].g_valid.meta_flops[13]`` SI) removed the wires of 10 nets on
that flop and its row neighbours, with its leaf clock kept.

3. Run
======

``make eco`` (commit e14af8c, ``ECO_START`` at R13's ``6_final.odb``) ran
from a copy of the sources into ``build/eco15``, with 14 threads for the
routing step and 8 otherwise (``runs/excerpts/eco15_steps.txt``). The kit
update, the clock slew list and the repair gave E13's figures exactly: 591
banned cells replaced, seven leaf nets split, 1,315 cells new, resized or
moved and 2,883 nets changed. The router had 3,026 nets to route, 143 more
than changed, because the resizer's threshold swaps remove the wires of
the nets on the swapped cells.

.. code-block:: text

   route rounds                 1
   pins without access point    0
   nets routed again            3026
   detailed routing, last round 1034 s
   markers after routing        0

The router did not stop on a pin, so one round finished the step. Run E16
(section 6) did stop, on the D pin of an untouched flop whose net and
neighbours E15 had passed, so the stop does not follow from the pin's own
surroundings, and its cause is not settled.

4. Results
==========

E15 is compared with E13, which routed the whole design again, in the
following table. Setup, hold and the slew figures are sign-off's, the rest
the flow's own (``runs/excerpts/eco13_steps.txt``,
``runs/excerpts/eco15_steps.txt``, ``runs/excerpts/eco15_signoff.txt``).

=========================================  ====================  ====================
Figure                                     E13                   E15
=========================================  ====================  ====================
Nets routed again                          52,693 (all)          3,026
Kept nets routed again by later passes     --                    173 of 49,667
Wires that differ from R13's               30,748                3,169
Detailed routing, 14 threads               42 min, 8 passes      17 min, 7 passes
Markers after the first pass               26,391                9,175
Peak memory of the route                   25.7 GB               23.2 GB
Markers after routing, sign-off DRC        0, pass               0, pass
Clock slew step to GDS                     57 min                30 min
Setup WNS at SS, filled (flow)             -55.5 ps              -72.1 ps
Threshold swaps, setup WNS (sign-off)      45, +6.9 ps           35, +6.1 ps
Hold WNS, ``func`` at FF (sign-off)        -2.4 ps               +0.9 ps
Hold WNS, ``scan_shift`` at SS             pass                  -0.7 ps
Clock pin slew at TT, worst pin            76.9 ps               88.5 ps
Data slew over 320 ps (SS, TT, FF)         37, 41, 59 pins       18, 18, 36 pins
Worst data slew                            375.1 ps (FF)         358.6 ps (FF)
Kept cells in place                        99.99%                99.99%
=========================================  ====================  ====================

``scripts/touched.py`` lists the cells that each ECO added, removed,
resized, swapped or moved against R13, with every net on them or with
changed pins, and ``scripts/untouched_paths.tcl`` times every endpoint of
the ECO's final layout and of R13 under the scaled extraction. An endpoint
is untouched when neither worst path (launch clock, data and capture
clock) has a pin on a listed cell or net. The figures of the functional
mode are listed in the following table (``runs/excerpts/eco15_untouched.txt``).

=========================================  ====================  ====================
Untouched endpoints, move against R13      E13                   E15
=========================================  ====================  ====================
Setup at SS, endpoints                     15,109                15,136
Setup at SS, most down and up              -28.5, +50.0 ps       -24.8, +33.9 ps
Setup at SS, moved over 5 ps               2,187                 370
Setup at SS, within 50 ps (7), moves       -2.8 to +5.8 ps       -7.0 to 0.0 ps
Hold at SS, moved over 5 ps                1,142                 244
Hold at SS, within 50 ps (3,719), moves    -6.8 to +5.2 ps       -10.4 to +5.0 ps
Hold at FF, moved over 5 ps                485                   6
Hold at FF, within 50 ps (11,052), moves   -10.4 to +10.4 ps     -6.0 to +4.8 ps
Worst untouched setup (R13 scaled)         +18.8 ps (+21.6)      +14.9 ps (+15.8)
Worst untouched hold at FF (R13 scaled)    +7.8 ps (+8.3)        +7.1 ps (+8.3)
=========================================  ====================  ====================

The untouched paths move far less than in E13, and every untouched
endpoint stays met, but they still move. The largest moves lie on nets
whose wires E15 kept: the data net of consumer 6's ``beat_desc[23]`` keeps
its 61.2 um wire and its pins, and its extracted capacitance fell from 17.8
to 11.8 fF, because the wires beside it changed. The 173 kept nets that the
router's later passes routed again add to this.

The setup of the repaired paths is a separate matter. In both runs the
worst paths after routing are the enables of the queue-table head clock
gates, through the buffers that the repair added or resized on the
``enq_queue`` fan-out (``load_slew9633`` and ``place4327``, 37 and 42 loads
on about 130 um each). Those nets are routed again in both runs, so the
move from the repair's +13.7 ps to -55.5 ps (E13) and -72.1 ps (E15) comes
from their placement estimates, not from routing unchanged nets. Routed
among the kept wires, the worst of them ended 18 ps slower than in E13 for
about the same wire length, and threshold swaps recovered both.

5. E13's misses
===============

- Hold at FF on the scan hop from queue 40 to queue 41
  (``meta_flops[13]`` SI) is met: +0.9 ps in sign-off, from -2.4 ps. The
  split of another leaf of queue 41's tail clock hangs a buffer on the net
  that feeds both leaves, which grows from 56.4 to 109.4 um, and E13 also
  routed the capture leaf again (59.8 to 61.5 um), where E15 keeps its R13
  wire. The margin is thin.
- Clock pin slew at TT on ``head_write_level[19]`` is left, and worse
  (88.5 ps). It is not a routing effect: this register sits 80 um west of
  the 15 ``tail_meta`` flops on consumer 6's load clock leaf. The split
  gave the farther half by distance to the new buffer, which took the
  register and seven flops of the cluster and sat among the flops, so the
  new leaf runs 152 um (148 um in E13).
- Data slew on the ``scan_en`` branches is left, with fewer pins (36
  against 59 at FF). The repair sizes those buffers on placement estimates,
  and their nets are new and routed in either run.
- Hold in ``scan_shift`` at SS is a new miss of 0.7 ps, from ``scan_in[6]``
  to bank 2's descriptor buffer (``row1[1]`` SI). E15 keeps R13's 145 um
  wire on that chain input, which passed in E13 when it was routed again.
  R13 signed off this mode with +0.4 ps, and the register sits behind a
  clock gate, so the flow's own timing of the shift SDC does not see it.

6. E16: leaf split by two-means
===============================

The clock pin miss came from the split, so ``split_leaf`` now parts the
sinks by two-means, seeded with the sink farthest from the buffer and the
sink farthest from that one, and gives the group whose centre lies farther
from the buffer to the new buffer. On R13's seven listed nets this gives
``head_write_level[19]`` a buffer of its own, and moves the 8 sinks of
bank 0's descriptor slot clock that lie 66 um from their buffer to the new
one. Run E16 (commit cb82185) repeated E15 with this split in ``build/eco16``.

Its first round stopped in the third pass of the router, and the second
round routed clean in 8 passes (20 min):

.. code-block:: text

   route: round 1
   [ERROR DRT-1231] Pin u_queue_table.g_queue\[54\].g_valid.tail_flops\[2\]$_DFF_P_/D does not have access point
   DRT-1231 on u_queue_table.g_queue\[54\].g_valid.tail_flops\[2\]$_DFF_P_/D
   route: round 2

   pins without access point    1
   nets cleared around them     9
   nets routed again            3025

The flop, its row neighbours and its D net (57 pins, 74.1 um) are
untouched, and the net keeps R13's wire in E15 and E16 alike, yet only E16
stopped there. The second round removed the wires of the 9 signal nets on
the flop and its two neighbours. The first round lost about 13 minutes of
routing, and it also waited about 10 minutes for the route lock behind
another build's route.

The figures of E15 and E16 are listed in the following table (sign-off
unless marked, ``runs/excerpts/eco15_signoff.txt``).

=========================================  ====================  ====================
Figure                                     E15                   E16
=========================================  ====================  ====================
Routing rounds, nets routed                1, 3,026              2, 3,025
Kept nets routed again by later passes     173                   206
Setup WNS at SS, filled (flow)             -72.1 ps              -62.1 ps
Threshold swaps, setup WNS                 35, +6.1 ps           36, +6.1 ps
Hold WNS, ``func`` at FF                   +0.9 ps               +1.7 ps
Hold WNS, ``scan_shift`` at SS             -0.7 ps               -4.6 ps
Clock pin slew at TT                       88.5 ps on 1 pin      pass
Data slew over 320 ps (SS, TT, FF)         18, 18, 36 pins       18, 16, 21 pins
Worst data slew                            358.6 ps (FF)         374.2 ps (SS)
Untouched endpoints moved over 5 ps,       370, 244, 6           585, 507, 27
setup SS, hold SS, hold FF
=========================================  ====================  ====================

The split fixes the clock pin. The hold miss in ``scan_shift`` is the same
chain input, on the same kept wire, whose capacitance fell from 25.6 fF in
E15 to 23.2 fF in E16 as its neighbours were routed differently. The worst
data slew is now on ``beat_meta[8]`` of consumer 2, driven by the inverter
that replaced a banned ``OAI22x1``. Its net ran 57.9 um in R13, and was
routed over 62.6 um in E15 and 106.9 um in E16, so this miss too comes
from a new net that the repair judged on its placement estimate.

7. What failed or was not checked
=================================

- The copy of the sources that ran E15's sign-off held no ``doc/`` and no
  ``runs/``, so the design check failed on ``doc/interface.rst`` and the
  record check had no ``runs/signoff.csv``. The design check passed when
  run again with them. During E16's sign-off another build replaced the
  contents of the copy it ran from, with the same constraints, sign-off
  configuration, RTL and testbench. Neither sign-off was recorded.
- The cause of ``DRT-1231`` on an untouched pin with a kept wire is not
  known, and a detailed route is not run again in the session that threw
  it.
- The untouched-path figures are the flow's own timing, and its shift mode
  leaves the gated registers untimed (1,329 endpoints).
- ``signoff/pending`` still lists E13's hold misses at FF, which sign-off
  reports as passing, and not the new hold miss in ``scan_shift``.
