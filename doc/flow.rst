.. ----------------------------------------------------------------------------
.. flow.rst : implementation flow of eqm on ASAP7
.. ----------------------------------------------------------------------------

=======================
EQM implementation flow
=======================

The event queue manager is implemented flat, as the single level ``eqm``, on
the ASAP7 kit with four ``fakeram_256x64`` and four ``fakeram7_256x32``
macros. The flow is the team's own: Yosys for synthesis and plain OpenROAD Tcl
stages, with OpenDB Python scripts for the scan swap and the scan chains, all
run by make from the repository root. The kit's platform files are read in
place from ``$FLOW_HOME/platforms/asap7``, and every result is written under
``build/eqm/``.

1. Stages
=========

Each step reads the database of the step before it and writes its own. A
step runs again only when the content of one of its inputs changes: make
keeps a stamp for every step with the hashes of the previous database, the
scripts and constraints that the step reads, and its settings. The steps are
listed in the following table.

============  ==================  ===========================  ================================
Target        Step                Script                       Writes
============  ==================  ===========================  ================================
synth         synthesis           ``flow/synth.tcl``           ``1_synth.v``
\             cell counts         ``flow/cell_report.py``      ``reports/synth_cells.txt``
floorplan     outline, macros,    ``flow/floorplan.tcl``       ``2_1_outline.odb``
              pins, taps
\             scan flops          ``flow/scan_swap.py``        ``2_2_scan.odb``
\             power grid          ``flow/pdn.tcl``             ``2_floorplan.odb``
place         global placement    ``flow/place_global.tcl``    ``3_1_global.odb``
\             scan chains         ``flow/scan_stitch.py``      ``3_2_chains.odb``
\             repair, legalizing  ``flow/place_detail.tcl``,   ``3_place.odb``
                                  ``flow/fanout_tree.tcl``
cts           clock trees         ``flow/cts_tree.tcl``        ``4_1_tree.odb``
\             chains along the    ``flow/scan_reorder.py``     ``4_2_chains.odb``
              tree
\             timing repair       ``flow/cts_repair.tcl``      ``4_cts.odb``
grt           global routing      ``flow/global_route.tcl``    ``5_1_grt.odb``
route         detailed routing    ``flow/route.tcl``           ``5_route.odb``
route-repair  clock pin slew at   ``flow/clock_slew.tcl``      ``5_3_route.spef``,
              TT                                               ``5_3_clock_split.txt``
\             repair              ``flow/route_repair.tcl``,   ``5_4_repair.odb``
                                  ``flow/reroute.tcl``
\             routing of the      ``flow/route_changes.tcl``   ``5_4_route.odb``, ``.spef``
              changed nets
final         fill, extraction    ``flow/final.tcl``           ``6_1_fill.odb``, ``.spef``
\             threshold swaps     ``flow/final_timing.tcl``,   ``6_final.odb``
              for setup           ``flow/apply_swaps.py``,
                                  ``flow/same_wires.py``
\             views, static IR    ``flow/final_views.tcl``     ``6_final.def``, ``.v``,
              drop                                             ``.spef``
\             stream out          ``flow/stream_gds.py``       ``6_final.gds``
============  ==================  ===========================  ================================

``flow/common.tcl`` holds what every OpenROAD stage shares: the slow (SS)
and fast (FF) corners, the Liberty of all three thresholds, the don't-use
list, the RC of the kit and the routing layers. ``flow/reports.tcl`` writes
the figures of a stage to ``reports/STAGE.txt``. All OpenROAD steps run on 8
threads, except detailed routing, which runs on 14 (section 8).
``make ci-place`` runs the flow through global placement, the scan chains
and legal placement, with the checks of section 9.

2. Synthesis
============

Yosys reads the file list of ``design.json`` with ``read_slang`` and flattens
the design. The settings are listed in the following table.

=======================  ======================================================
Setting                  Value
=======================  ======================================================
Flip-flops               ``DFFHQNx*`` of LVT at SS, mapped by ``dfflibmap``
Don't-use                ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``,
                         ``DFFHQx4*``
Logic thresholds         LVT, RVT and SLVT Liberty at SS, all given to ABC
Adders                   Yosys Kogge-Stone carry map, no kit adder cells
ABC                      ``&dch``/``&syn2``/``&if``/``&synch2``/``&nf`` rounds,
                         then buffering and sizing, at the core period
                         (``-D 1162.574``)
Register names           ``splitnets`` and ``rename -wire`` ahead of
                         ``dfflibmap``, so each flop keeps its RTL bit name
Clock gates              only those of the RTL (``eqm_clock_gate``); none is
                         inferred
Ties                     one ``TIEHIx1``/``TIELOx1`` each, split per load in
                         placement
=======================  ======================================================

``DFFHQx4`` is barred because it has no scan twin, so every flop maps to
``DFFHQNx1`` to ``x3``. The kit's full and half adders are slow at SS and are
not used. ``reports/synth_cells.txt`` counts all cells, logic cells without
buffers and ties, flops, clock gates, macros and the cells of each threshold.

3. Constraints
==============

The SDC is in ps and fF. Two modes are written, ``constraints/eqm_func.sdc``
and ``constraints/eqm_scan_shift.sdc``, and both source
``constraints/eqm_common.sdc`` for drivers, loads, port delays, resets and
derates. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), and the stages after the
clock tree read the SDC again with ``::clock_tree_built`` set to 1. The
clocks and modes are listed in the following table.

==========  ====================  ====================  ==============================
Mode        ``clk``               ``aclk``              Case analysis
==========  ====================  ====================  ==============================
func        1162.574 ps           2325.149 ps           ``scan_mode`` 0, ``scan_en`` 0,
                                                        ``scan_in`` 0
scan_shift  10000 ps              10000 ps              ``scan_mode`` 1, ``scan_en`` 1
==========  ====================  ====================  ==============================

Both clocks are created on their ports with the same origin and are timed
together, with no clock groups. Uncertainty is 35 ps for setup and 8 ps for
hold. Every input is driven by ``BUFx4_ASAP7_75t_L`` (clocks too), and every
output carries 5 fF. Derates are 0.95 early and 1.05 late on cells and nets.
The fakeram cell delays take 0.90 early and 1.10 late, and their checks 1.10
both early and late, since their typical view serves every corner. The port
budgets of the functional mode are listed in the following table.

======================================  ==========  =========  ==========
Ports                                   Clock       Input      Output
======================================  ==========  =========  ==========
``prod_*``                              ``clk``     520 ps     520 ps
``cons_*``                              ``clk``     640 ps     640 ps
``irq``, ``doorbell_*``                 ``clk``     \          465 ps
``s_axi_*``                             ``aclk``    1163 ps    1163 ps
``scan_out[14:0]``                      ``clk``     \          581 ps
``scan_out[15]``                        ``aclk``    \          1163 ps
======================================  ==========  =========  ==========

Minimum delays are 0. In the scan_shift mode every port has 2500 ps, a
quarter of the shift period, with ``scan_in[15]`` and ``scan_out[15]``
against ``aclk`` because chain 15 holds the ``aclk`` flops. ``scan_out`` is
unobserved in the functional mode and gets half a period there, so that no
output is unconstrained.

``rst_n`` and ``aresetn`` are asynchronous and enter the logic only through
``eqm_reset_sync`` (or its ``scan_mode`` bypass). They take an input delay of
0, a ``set_max_delay -ignore_clock_latency`` of 1162.574 ps and
``set_false_path -hold``. These two are the only timing exceptions.

4. Floorplan
============

4.1 Outline
-----------

The die is an L: a bounding box of 1.6 by 1 (width to height) with its
northeast quarter notched. OpenROAD here accepts a rectilinear die and core
(``initialize_floorplan -die_area`` with six vertices), creates rows only
inside the L and blocks the notch for placement, so the L is a true polygon.
The core is the L inset by a margin ``m`` of 1.08 um. Its area is sized so
that the synthesized cells, the growth of the scan swap and the macros fill
52% of it:

.. math::

   A_L = \frac{A_{cells} + A_{scan} + A_{macros}}{0.52}, \qquad
   A_L = 1.2\,H^2 - 5.2\,m\,H + 4\,m^2

where ``H`` is the die height and the width is 1.6 H. The growth of the scan
swap is 0.0729 um2 for each ``DFFHQNx1`` (0.3645 um2 against 0.2916 um2).
The notch corner ``(W/2, H/2)`` is put on the row grid (0.27 um) in y and on
the site grid (0.054 um) in x. The architecture's first estimate (6,500 um2
of cells) gave a core L of 20,602 um2 in a die of 213.4 by 133.4 um.

The first synthesis of the full design (run R01) sized the outline as in the
following table. Its notch corner is fixed in ``flow/floorplan.tcl`` from RTL
freeze on, so later netlists no longer move the outline, and the script
still reports the utilization that they reach.

=============================  ===========================
Quantity                       Value
=============================  ===========================
Synthesized cell area          6,243.19 um2
Scan swap growth               723.68 um2 (9,927 flops)
Macro area                     4,213.44 um2
Target area of the core L      21,500.58 um2
Core L area on the grid        21,461.76 um2
Starting utilization           52.09 %
Die bounding box               217.728 x 136.080 um (1.6:1)
Notch corner                   108.864, 68.040 um
=============================  ===========================

4.2 Macros
----------

All pins of a fakeram lie on its west edge on M4 in R0. The macros stand in
mirrored pairs (MY, R0): the two pin edges of a pair face one channel of
8.64 um, and the backs of neighbouring pairs abut. Each row is flush with the
core edges at the inner corner of its arm, found by query on the master name
(never the instance name). The rows are listed in the following table.

=======================  ================================  ===================  ============
Macros                   Row                               Orientation,         Channels
                                                           west to east
=======================  ================================  ===================  ============
4 x ``fakeram_256x64``   north edge of the west arm,       MY R0 MY R0          2 x 8.64 um
(16.72 x 42 um)          east end against the notch
4 x ``fakeram7_256x32``  notch edge of the south arm,      MY R0 MY R0          2 x 8.64 um
(8.36 x 42 um)           flush with the east edge
=======================  ================================  ===================  ============

The descriptor row spans x = 23.624 to 107.784 um at the top of the west arm,
which leaves a strip of 22.5 um along the west edge for the ingress logic of
producers 8 to 11. The link row spans x = 165.928 to 216.648 um and
y = 24.960 to 66.960 um. Each macro has a halo of 2.16 um in x and
1.08 um in y, which the global placer honours and which ``cut_rows`` removes
from the rows. A soft placement blockage covers each pin channel, so the
placer keeps logic out and the repair buffers of the macro inputs can still
go there. ``place_macro`` puts the macro pins on M4 tracks, which can lift a
macro past the core edge. Such a macro is stepped down by 0.012 um at a time
until it lies inside, which lowers a row by less than one M4 track pitch
(0.048 um).

4.3 Pins
--------

Pins are placed one by one with ``place_pin``, on M4 along the upright edges
and on M5 along the level edges, on tracks and at least two tracks (0.096 um)
apart. The pin placer is not used, since it stops with an index error on the
polygon die when given edge regions. Each interface is found by query on its
port names, and a bus is split into equal lanes for the producers and
consumers. The edges of the frozen outline are listed in the following
table.

================  =========================================  =====  ==========  ======  =====
Edge              Interface, in order                        Pins   Length      Tracks  Step
================  =========================================  =====  ==========  ======  =====
West              producers 0 to 11, south to north, 72      864    132.1 um    2,752   3
                  each (valid, ready, queue, descriptor)
South             consumers 0 to 7, west to east, 98 each    784    213.7 um    4,453   5
Notch west        ``aclk``, ``aresetn``, then AW, W, B, AR,  114    21.9 um     456     4
                  R, north from the inner corner, below the
                  descriptor SRAMs
Notch south       ``clk``, ``rst_n``, then ``irq``,          42     104.9 um    2,185   8
                  ``doorbell_*`` per core, east from the
                  inner corner
East, south arm   ``scan_mode``, ``scan_en``, then           34     21.9 um     456     13
                  ``scan_in``/``scan_out`` per chain, below
                  the link SRAMs
================  =========================================  =====  ==========  ======  =====

Length is the part of the edge that the interface may use, 2 um from each
corner (and, on the notch west edge, below the descriptor SRAMs). The script
stops when an interface needs more than half the tracks of its edge. The
west edge is the fullest: at a step of three tracks, 864 pins take 124 um of
its 132 um.

4.4 Taps
--------

``tapcell`` puts ``TAPCELL_ASAP7_75t_L`` at both ends of every row and in a
checkerboard every 25 um, which keeps every cell within 30 um of a tap on
both wells.

5. Scan
=======

``scan_replace`` fails on ASAP7, so ``flow/scan_swap.py`` rebuilds every
``DFFHQNx<n>`` as ``SDFHx<n>`` of the same threshold, with its name, D, CLK
and QN, and SE on ``scan_en``. SI is left open until the chains are
stitched.

``flow/scan_stitch.py`` runs after global placement. It traces each flop's
clock through buffers and clock gates to its port. The ``aclk`` flops form
chain 15 alone, and the ``clk`` flops are ordered along bands of 5.4 um,
alternately west to east and back, and cut into chains 0 to 14 of equal
length. A synchronizer's first stage (a flop whose D is an asynchronous reset
port through buffers at most) never ends a chain. SDFH has only QN, so every
hop inverts. ``scan_out`` is released from its tie cell and joined to the last
flop of its chain. ``reports/scan_chains.json`` lists each chain in order.

Once the clock trees are built, ``flow/scan_reorder.py`` stitches the chains
again along the trees, ahead of timing repair. The placement order joins
about every flop to one on another leaf clock net, and the skew between
leaf nets broke hold on 5,054 scan hops at FF (with the repair's 10 ps
margin) on the database of run R04; hop within one leaf net missed none.
The flops of each domain are grouped by leaf clock net, the groups are
ordered along a Hilbert curve of their centres, and the flops of a group by
nearest neighbour; chain 15 keeps the ``aclk`` flops, chains 0 to 14 share
the ``clk`` flops in equal parts, and no chain ends on a synchronizer's first
stage. On the same database the hold misses fell from 6,990 endpoints to
2,741, of which 800 scan hops (``scripts/hold_profile.tcl``, run R05). The
chain ports keep their buffers, and ``reports/scan_chains_tree.txt`` gives
each chain's length and leaf-net crossings. The scan shift simulation traces
the chains from the final netlist and needs no list.

6. Power grid
=============

The grid is listed in the following table. M8 and M9 carry the supply alone,
and the M9 straps are the block's supply pins.

=====  ===============================  ========  =========  ========
Layer  Use                              Width     Pitch      Cut pitch
=====  ===============================  ========  =========  ========
M1     rails                            0.018 um  0.54 um    \
M2     rails                            0.018 um  0.54 um    \
M5     straps                           0.12 um   5.4 um     \
M5     straps over each macro, to its   0.12 um   2.16 um    \
       M4 supply rails
M6     straps                           0.288 um  5.4 um     \
M7     straps                           0.544 um  10.8 um    0.078 um to M6
M8     straps, supply only              1.6 um    21.6 um    \
M9     straps, supply only, pins        1.6 um    21.6 um    0.114 um to M8
=====  ===============================  ========  =========  ========

The cut pitches of M6 to M7 and M8 to M9 keep the via arrays that pdngen
would otherwise space too closely within the deck's spacing. The kit gives
M8 and M9 no resistance, so ``common.tcl`` sets 8.4e-3 and 8.9e-3 ohm per
square, the figures of the extraction rules, for the grid analysis.
``check_power_grid`` runs on both nets after pdngen.

7. Placement
============

Global placement is timing-driven (functional SDC) and routability-driven at
a target density of 0.60, and keeps the buffers of its own repair. After the
chains are stitched, every port gets a ``BUFx4_ASAP7_75t_L`` (``scan_en``,
``scan_mode`` and ``scan_in`` by ``insert_buffer``, since ``buffer_ports``
skips inputs under case analysis and inputs whose only loads are scan pins),
ties are split per load, ``repair_design`` fixes slew,
capacitance and fanout, and the cells are legalized and mirrored. Both modes
hold ``scan_en`` constant, so repair leaves its 11,220 loads (R17) alone. Built by
``repair_design`` with the case analysis lifted (runs R05 to R13), its tree
ended in leaves of up to 68 loads driven by ``BUFx24``, whose routed slew
broke the 320 ps limit at FF (R13: 324.4 ps on consumer 3's
``second_desc`` flops, 375.1 ps under the kit update in E13). The tree is
therefore planned ahead of the repair (``flow/fanout_tree.tcl``). The loads
are split at the median of the wider side until each group has at most 20
loads within 40 um of half perimeter, each group gets a ``BUFx4f`` at its
centre, and the buffers are grouped again by 12 within 150 um
(``BUFx8``) and twice by 8 within 400 um (``BUFx12f``) up to the port
buffer. The tree's nets
and buffers are marked don't-touch, so later repairs leave them as built.
On R14 it has 783 buffers, and its worst load slew on the placement
estimate is 169.5 ps at either corner, against a target of 238 ps (plan,
section 7.5). ``reports/scan_en_tree.txt`` gives that figure.
``reports/place.txt`` gives the setup WNS and TNS at SS with the derates, the
global route estimate by layer and the utilization over the L.

Every legalization from detailed placement on keeps one free site on each
side of every cell. The cells that join after global placement (port
buffers, hold buffers and clock buffers) otherwise packed bins of 2.7 um to
their full row area at the producer and consumer edges and over the gated
queue-table groups: 222 such bins at 0.9 or more after the tree in run R08,
and 40, none over 1.0, with the padding in run R09
(``scripts/density_report.py``).

Signals route on M2 to M7 (M1 for pin access) and clocks on M4 to M7.

8. Clock tree, routing and final views
======================================

Every clock gate drives its registers directly. Given a gated net, the
builder hung even eight registers on a root buffer and two leaf buffers,
and its latency balancing then put 99 delay buffers into the ungated
branches to wait for them, so in R24 every gate led its own registers by
more than 60 ps (up to 166.7 ps) and every enable path paid for it. The
tree stage therefore clones each gate whose registers exceed 16 or span
more than 30 um, halving its group at the median of the longer side until
each part fits, places every gate at its group's centre and sizes it
``ICGx2`` to ``ICGx5`` by registers and span. A clone shares the gate's
clock and enable, and takes its scan enable from the planned tree's net at
its first register. The builder then builds ``clk`` and ``aclk`` alone
(``-clk_nets``) with ``BUFx4``, ``BUFx8`` and ``BUFx12`` and balanced
levels, with the gates' clock pins and the ungated registers as sinks. In
probe R25a this gave 1,756 gates for 511 in the RTL, 2 delay buffers and a
worst gate lead of 47.8 ps over its own registers once routed, against the
plan's 60 ps (R25a record, section 2).

The builder's leaves then drive clock gates and ungated registers. On R13
the routed clock pin slew at TT followed the leaf's half perimeter with its
driver: under 42 ps up to 30 um for ``BUFx4``, under 47 ps up to 40 um for
``BUFx8``, under 49 ps up to 80 um for ``BUFx12``, and up to 56 ps beyond.
Every leaf buffer more than 5 um outside its sinks' box therefore moves to
their centre, every leaf over 50 um is split in two, the far half of its
sinks on a new buffer fed from the same net, and every leaf is then sized by
its span: ``BUFx4`` up to 25 um with at most 12 loads, ``BUFx8`` up to
40 um and ``BUFx12`` beyond. Each group of ungated registers on a leaf then
takes a ``BUFx4`` of its own at the group's centre, so that an ungated
register is one stage below a leaf as a gated one is (297 registers on 59
stages in R25a). Only the trunks of ``clk`` and ``aclk`` keep the builder's
double spacing, because 14 double-spaced gated roots lost the rule in
global routing (run R09).

The SRAM clock pins are left out of the build, because on the builder's
macro branch the descriptor SRAMs became the longest branch and every
register branch was padded to them (run R07, 469 ps of mean insertion at
SS). Each SRAM then takes a ``BUFx4`` beside its clock pin, fed from the
nearest net of a free ``clk`` branch whose tap puts the SRAM pin 25 to
50 ps ahead of the mean register arrival at SS on the placement estimate.
The earlier rule, a branch 80 to 150 ps ahead at its driver, left one
descriptor SRAM 1.9 ps behind the mean once routed (R13), because the wire
to the pin came on top. A window of 60 to 140 ps at the pin, which the
routed design kept within a few ps, let one SRAM run 142 ps ahead, and the
SRAM pins count among the clock sinks of the register spread (R17: 202.2 ps
against 116.3 ps). In R19 the taps lead by 26.5 to 46.4 ps on the
estimate. Routed at SS the descriptor SRAMs lead by 19.0 to 33.0 ps, but
the link SRAMs lost 20 to 42 ps and three of them arrive 2.1 to 6.1 ps
after the mean (R19 record, section 4). The cause lies mostly in the
measure. The taps are judged against the late arrival of the scan flops
alone, 380.2 ps at SS on the placement estimate of R19's final database,
while the plan's measure (every register, clock gates among them, midway
between early and late) puts the mean at 354.8 ps there, so the link taps
led by only 4.8 to 6.4 ps by that measure. Routing then made their branch
(``delaynet_26_clk``) 7.1 ps slower at its driver and 8.8 to 11.2 ps slower
at the SRAM pins, while the descriptor taps' branch (``delaynet_61_clk``)
came out 11.4 ps faster (``scripts/sram_taps.tcl`` on R19's final database,
runs/excerpts/r19_sram_taps.txt). The tap stage was not changed for R20:
taps judged on the plan's measure would move the SRAM pins towards the
earliest register (313 ps at SS) and widen the register spread, which
passes by 7 ps, and no run has judged that yet. A ``BUFx12`` at the branch's driver instead, which drove the long
wire to the pin, gave the SRAM pins 61 to 128 ps of slew at TT (R14). The
clock wires are estimated on M5. The SDC is read again with
``::clock_tree_built`` set to 1. The builder balances each clock alone, so
``BUFx4`` stages of about 25 ps at the ``aclk`` root bring its mean
register arrival up to that of ``clk``. The plan's measure (every register,
midway between early and late) is taken at SS and FF, and each gap (``aclk``
ahead of ``clk``) is turned into a prediction for the routed design and for
the kit update by the moves measured from this stage: 2.6 ps later at SS
and 1.9 ps at FF by routing (probe R25a, with the gates at their
registers), and 4.7 and 2.6 ps earlier by the kit update (R24 to E24).
With the builder's gated subtrees routing had moved ``aclk`` 6.7 and
5.1 ps ahead instead (R19). ``BUFx4`` stages go in until the highest and
lowest of the four predictions are balanced about zero, and each inner
stage then becomes ``BUFx2`` (about 7 ps faster at SS) or ``BUFx3`` where
that lowers the worst prediction; the stage stops with an error if that
stays over 10 ps. R25a, whose stage still used R19's moves, read 9.8 ps
behind at SS and 1.7 ps at FF once routed.
The chains are then stitched again along the trees
(section 5), the clock nets and the slew and capacitance limits are
repaired (``repair_clock_nets``, ``repair_design``), and setup (40 ps
margin) and then hold (10 ps margin, keeping the setup margin, with at
most 30% more buffers) are repaired at both corners. Without the setup margin in
the hold repair, its delay cells took setup from +40.9 to +0.8 ps (R14). Hold repair alone may use the kit's delay cells ``HB1xp67`` to
``HB4xp67`` (LVT and RVT), which the don't-use pattern ``*xp*`` otherwise
bars. Most hold misses are inputs of the producer and consumer ports, whose
registers are clocked about 25 ps after the mean arrival that the port
budgets count from, and ``HB4xp67`` gives about 35 ps at FF where
``BUFx2`` gives 13 ps. The repair after the tree then inserts 1,225 cells
instead of 5,034 (runs R09 and R08).

Global routing holds back a quarter of every layer and runs
resistance-aware (``-resistance_aware``), and timing is repaired
on the global routes (``repair_design``, then setup with a 35 ps margin,
then hold with a 10 ps margin) before the database is saved. On R14 that
left +25.5 ps of setup and +6.2 ps of hold at global route, against -1.5
and +1.8 ps on R10. Holding back more of the thin layers
was tried twice. At 0.50 and 0.45 of M2 and M3 (run R05a) the queue table
overflowed until 60 extra iterations, and at 0.35 and 0.30 (run R05) it
reached capacity as well. In both, each repair move rerouted its nets in the
incremental maze router for minutes, and the first pass of detailed routing
of run R05 found as many markers as that of run R04 at 0.25. At 0.25 the
repair took setup from -107.2 ps to +1.1 ps and hold to +10.0 ps (run R06).
Clock nets are given M4 to M7, yet
without ``-resistance_aware`` the router ran segments of non-leaf clock
nets on M2 and M3: in R21 the ``clk`` branch net to consumer 7 had 87 um of
guide runs there (77.8 um once routed), its leaf buffer came 37 ps later than on the tree's M5
estimate, and under the kit update its port registers broke the port skew
limit (E21). On R21's tree database the option took that net's runs to
none and those of all 1,168 non-leaf clock nets from 295.8 to 147.1 um, at
the same wirelength and no overflow (probe R21g, ``runs/r22_clean_signoff.rst``).
The global routing after the routed repair uses it too. The kit's technology LEF has no
antenna rules, so ``check_antennas`` after detailed routing has nothing to
measure.

Detailed routing runs alone on 14 threads, under the route lock, and
writes the router's marker report after every pass. ``ROUTE_END_ITER`` bounds the passes for a run
that must end in a known time. The router's first three passes are slow
where the clock buffers of the gated queue groups stack up: on R09 they
left 37,023, 9,284 and 7,835 markers in about 50 minutes each, and the
fourth pass 1,133, 84% of them in 30 bins of 5.4 um among those buffers
(``scripts/marker_map.py``). The tree stage therefore sizes the buffers
behind every clock gate by the net they drive (section 8). A second
``detailed_route`` on R09's saved route assigned tracks to every net again
and began at pass 0; it was ended at 10% of that pass, so resuming a
bounded route is untried.

Three steps follow detailed routing: the clock slew step, the repair and
the routing of the changed nets. The clock slew step extracts the routed
wires with the kit's rules, reads them with the TT Liberty, where sign-off
holds every register, clock gate and macro clock pin to 60 ps, and lists
each leaf net with a pin over 57 ps. On R10 these were nine leaf nets behind
the queue-tail and dequeue clock gates, 45 to 135 um long, with 57 pins over
and 74.1 ps at the worst. Their wires set the slew, and a leaf buffer of
twice the drive took the worst pin of one from 71.4 to 65.7 ps (run R12),
so each listed net is split instead. A second buffer of the same cell, fed
from the same net as the first, takes the farther of two groups of sinks, formed by
two-means from the sink farthest from the first buffer and the sink
farthest from that one. Taking the farther half by distance instead left
one register of consumer 6's load clock 80 um from the new buffer, whose
leaf then read 88.5 ps at TT (run E15), and the grouping passed that pin
(run E16).

The repair step reads the routed database with the extraction for both
corners and the functional SDC, splits the listed leaf nets, splits the
data nets over the routed slew target (below), and repairs
slew and capacitance, setup with a 42 ps margin and hold with a 10 ps
margin that keeps 30 ps of setup (plan, section 7.5). The setup repair sees
its new and changed nets on placement estimates, and in R19 it reached
+31.1 ps with a 30 ps margin, which routing the 352 changed nets brought
to +19.8 ps; the 12 ps above the plan's margin stand for that loss. ``scan_en``, ``scan_mode`` and the chain inputs are held in both
modes, so the slew repair runs with their case analysis lifted. It sizes
its buffers on placement estimates, and on R12 the routed nets of those
buffers came out about 16% slower (370 ps at FF against the Liberty's
320 ps), so it keeps a margin of 25%. That margin does not cover a net whose
routed wire is far slower than its estimate: in R22 the repair gave 64
loads one ``BUFx16f`` over 137 um, mostly on M2 and M3, at 110.8 ps on
the estimate and 309.6 ps routed at FF, and the kit update took it to
326.2 ps, over the limit (E22). Before the slew repair, the step therefore
splits every buffer-driven data net of eight loads or more whose routed
slew at a load exceeds 320 / 1.16 = 276 ps (the plan's allowance for the
kit update's growth, section 7.5), as a clock leaf is split. On E22's
first pass that found this one net, and once routed its two halves read
90.6 and 43.9 ps at their worst loads (probe E22s, R22 record, section 7).
The split's second cell is placed beside the first, and its own wire
reaches the far group. Placed at that group's centre, R24's split of
``net4230`` hung a load 90 um away on the enqueue select net ``net4231``,
which was routed again at 138.2 um against 102.7 um, and the worst path
fell from +51.4 to +8.8 ps. Beside its driver the same split left
``net4231`` at 101.5 um (probe R24p, R25a record, section 3). A gate
driving a gated leaf is split the same way, as a clone on the gate's
clock, enable and scan enable nets.
The split's second buffer hangs on the first buffer's input net, which
the extraction read over the estimates still gives its routed parasitics
without the new load: in R23 that net, driven by an ``AND3x1``, read
232 ps in the step and 392.6 ps at SS once routed, over the limit. From
commit c7cef1d on, every net whose pins changed since routing is
estimated again before the repair (317 ps on that net), and the slew
repair buffers it (probe R23p: worst data slew 255.8 ps at SS; R23
record, sections 2 to 4).
It then reads the shift
SDC over the functional one, lifts the case analysis on the chain inputs
alone, and repairs setup and hold again. ``scan_en`` and ``scan_mode`` stay
held, as sign-off holds them: the run-time SEQ libraries pass the clock
through a gate held open by SE (section 9), so every gated register is
timed, and the scan inputs' delays count from the same register as in
sign-off (R25 record, section 2). Setup
is repaired in this mode as well, because the shift SDC's max delay from
``rst_n``, through the reset bypass and a delay cell of the hold repair,
missed by 7.7 ps at sign-off (run R14). The new and resized cells are
legalized with every other cell locked. On R10 the setup figure of this
step at SS (-10.76 ps) matched sign-off's (-10.8 ps).

Only the nets whose pins, cells or places changed lose their wires, every
other net keeps its detailed wires, and the step writes ``5_4_repair.odb``.
The repair runs with the global router closed, and the whole design is
then routed globally, which gives the changed nets their guides. The
router lifts a data net to M5 to M7 by its resistance only when its slack
is negative, and after the repair none is, so every changed net of R24 and
E24 went to M2 to M4 (``net4231``: 6.7 um of M5 to M7 against 66.9 um;
E24a record). This global route therefore times ``func`` with a setup
uncertainty of one period, so that every net is a candidate and the
router's own ranking picks the nets that it lifts. With this and the split
beside its driver, R25a's routing of its 365 nets took setup from +42.1
to +42.0 ps, where R24's had taken it from +42.4 to +8.8 ps. Until
R21 the incremental router was open during the repair and gave the
changed nets their guides as the resizer made them. Its database
callbacks then also removed the wires of the nets on cells whose threshold
was swapped (2,883 changed and 3,026 to route in run E15), and in R21 a
buffer move stopped the setup repair with GRT-0703 (no route segment at a
pin). Opened only after the repair, the incremental router gave none of
the 209 new nets a guide, so the stage stops with an error if a changed
net is left without one. In R21, 406 nets changed and each was given a
guide; the last routing round routed 416, with the 10 nets cleared around
a pin without access point.
``reports/5_4_repair_figures.txt`` holds the counts and the timing of each
step.

``flow/route_changes.tcl`` routes the nets without wires among the kept
ones in a session of its own, on 14 threads, and writes ``5_4_route.odb``.
With wires in the database the router's first three passes run
incrementally: nets with wires stay as they are, and the others are routed
around them. In such passes the router has stopped on a pin that it found
without access point (``DRT-1231``), which it reports when none of the
pin's access points lies inside the routing window that takes the pin up.
It was reported on the scan enable pin of an untouched flop (run R12) and
on a flop's D pin in the second route of R09's saved database. On R21's
databases its cause was found: the first routing stored the pin's own net
as two pieces that end without extension on a line of the router's
first-pass clips inside the pin, and the incremental routing's clip beside
that line keeps no access point of the pin; unrouting that net alone
cleared it on a cropped copy (R22 record, section 3).
Ahead of every routing of changes, in the flow and in both ECO passes,
``flow/split_wire_pins.py`` lists every net with a kept wire that ends
without extension on a gcell line inside one of its own pins, and
``flow/route_changes.tcl`` removes those nets' wires before routing (13
nets in probe R24p, 16 in R25a, neither stopped). The recipe still runs
the step in rounds, at most four, as a fallback. A round that stops on ``DRT-1231`` exits
with code 3. The recipe reads the pins from the tool's error lines and adds
them to ``5_4_clear.txt``, and the next round removes the wires of the nets
on those cells and on their two row neighbours, clock nets aside unless the
pin is on one. The recipe fails on any other error, on an error line that
names no pin, on a pin named twice, after the fourth round, and when the
router leaves a marker. Each round holds ``build/detailed_route.lock``
(``ROUTE_LOCK``), as the first detailed route does, because two routes of
this design at once do not fit in the machine's memory. The lock lies in
the build folder itself, not in a build's own folder, so that every build
on the machine takes the same one. The step then
extracts the new wires and adds to ``reports/5_4_repair.txt`` the rounds,
the pins cleared, the nets routed, the routing time, the markers and the
setup and hold after routing.

On run E15 the first round routed 3,026 nets in 17 minutes, with 9,175
markers after the first pass and none after the seventh, where routing
the whole design again took 42 minutes (run E13). Of the 49,667 nets that
kept their wires, the later passes routed 173 again around markers, and
the router did not stop on a pin. On run E16 the first round stopped in
the third pass on the D pin of an untouched flop, and the second round,
with the 9 nets on that flop and its neighbours cleared, routed clean.

The final stage fills the rows, writes the database ahead of extraction
(which drops the router's patches from the wires in memory), and extracts
with the kit's rules. Routing after the repair moved setup from +12.5 ps
to -27.0 ps at SS on R12, on the enables of the queue-table head clock
gates. The move comes with the repair's own nets (the slew buffers on the
``enq_queue`` fan-out, sized on placement estimates), and routing them
alone among the kept wires moved those paths as much (run E15). Setup is
therefore repaired once more on the filled layout by threshold swaps
alone, aimed at the plan's 30 ps after routing (section 7.5). The kit's
threshold flavours share one layout, so a swap needs no new wire and
leaves the extraction valid. The resizer's own swaps removed the wires of
the 35 nets on the swapped cells through the global router's database
callbacks (run R12), so ``flow/final_timing.tcl`` only finds and lists the
swaps, ``flow/apply_swaps.py`` makes them on the filled database outside
OpenROAD's own, and ``flow/same_wires.py`` fails the stage if any net's
wire differs from the filled database's. On R12 nine swaps took setup
to +6.8 ps with a 5 ps aim. With the 30 ps aim, 18 swaps took the filled
layout of R26 from +11.6 to +38.4 ps, with hold unchanged (+18.2 ps at SS,
+9.6 ps at FF; probe R26m).
``flow/final_views.tcl`` then writes the DEF, netlist and SPEF with the
stage figures and runs the flow's own static IR analysis of each rail
(``analyze_power_grid``), and ``flow/stream_gds.py`` streams the GDS with the kit's
cell GDS. ORFS gives ASAP7 no metal fill, so fill means filler cells only.

9. Checks
=========

``make ci-place`` fails on any of the following, in the functional mode and,
where marked, in the scan_shift mode.

=============================  ==========================================================
Check                          Rule
=============================  ==========================================================
Constraints match (both)       no warning while the SDC is read
Unconstrained endpoint (both)  ``check_setup -verbose`` is clean
Macros legal                   every macro is fixed, unturned, inside the core L and
                               overlaps no other
Supplies connected             every supply pin is on a net of its kind, and each grid
                               passes ``check_power_grid``
=============================  ==========================================================

The flow's run-time SEQ libraries give the clock gate no ``when``
condition on its clock arc, so OpenSTA passes the clock through a gate held
open by SE, and the scan_shift mode's check covers every register. Global
placement leaves cells off their rows, so CI checks the grid for its own
shapes only.

``make ci-place`` then legalizes the placement (``3_place.odb``), and
``scripts/check_floorplan.py`` holds the floorplan and legal placed databases
to the targets in the following table. The keep-outs are judged on the legal
placement, since global placement leaves cells off the rows and inside the
halos.

====================================  ==================================================
Target                                Rule
====================================  ==================================================
Outline                               L of six vertices, 1.6:1 within 1%, northeast
                                      quarter notched
Starting utilization                  52% within 0.5 points over the core L, scan netlist
                                      and macros included
Macro rows                            four of each kind in their row, flush with the core
                                      edge within 0.1 um
Pin edges                             R0 or MY only, at least 8 um open in front of
                                      every pin edge
Keep-outs                             no cell or row within 1 um of a macro, a soft
                                      blockage in every channel
Pin sides                             each interface on its edge and layer, producers and
                                      consumers in order, ``clk`` within 5 um of the
                                      inner corner, every port placed
Layers                                signal and clock routing at most M7 in
                                      ``flow/common.tcl``, no signal pin or wire above
                                      M7, supply straps on M1, M2, M5, M6, M8 and M9,
                                      supply pins on M9
Scan                                  every flop an SDFH with SE on ``scan_en``; 16 chains
                                      from ``scan_in`` to ``scan_out`` through buffers,
                                      every flop on one chain, chain 15 all ``aclk`` and
                                      the others all ``clk``, chains 0 to 14 within one
                                      flop of each other, none ending on a synchronizer's
                                      first stage
====================================  ==================================================

Each check fails on a bad input. ``ci_checks.tcl`` reported a link SRAM
moved 10 um into the notch, a tap with its VDD pin opened, and an SDC with
names that match nothing. On a copy of the development run's placed database
with one descriptor SRAM turned to MY, ``prod_desc[5]`` moved to the south
edge and one SI opened, ``check_floorplan.py`` reported::

    FAIL  fakeram_256x64 pin edges face channels
            u_store.g_bank\[1\].u_desc.u_sram pin edge (east) faces 0.00 um
    FAIL  producers pins on the west edge
            prod_desc[5] not on the west edge (M5 at 50.00 0.00)
    FAIL  16 scan chains, aclk alone on chain 15
            chain 1 breaks after g_queue\[44\].head\[6\]$_SDFFE_PN0P_
            134 flops on no chain, first chase_bank_q\[5\]\[0\]$_SDFFCE_PP0P_
    13 passed, 3 failed

10. Run figures
===============

The full-design runs, their commits and figures are in the run table
(``runs/runs.rst``). On the full design (45,139 cells at synthesis, 9,927
flops, 511 clock gates) the released run R19 took 58 s of synthesis, 97 s
of floorplan, 368 s of global placement, 71 s of chains and legal
placement, 590 s of clock trees and 356 s of repair after them, 262 s of
global route, 2,106 s of detailed route and 1,556 s of routed repair and
its routing, all on 8 threads except detailed routing on 14
(``logs/times.txt``). CI runs the stages through legal placement, about
10 minutes of them.

Before the RTL existed, the flow was brought up to GDS on a development
netlist with the real ports, the eight macros, 4,924 flops and 72 clock
gates (40,153 cells), which is not part of the repository. Its run (run D1)
used the scripts as they stood before the outline was fixed and before the
clock tree stage took its present form (SRAM clock pins then joined the
register tree after the build), so only its routing and final figures are
of use. They are listed in the following table.

===============  ========  ==============================================================
Step             Time      Figures
===============  ========  ==============================================================
Synthesis        77 s      40,153 cells, 8.18% SLVT
Floorplan        40 s      outline 200.448 x 125.280 um, 52.12% at the start
Placement        261 s     setup WNS +115.2 ps at SS, 52.92% over the L, no overflow
Clock tree       92 s      setup WNS +74.8 ps, 5,050 hold buffers, one scan hop at -9.9 ps
Routing          3,255 s   0 DRC markers, 459 more hold buffers, signals on M2 to M7
                           only
Final            113 s     extracted setup WNS +148.5 ps at SS, hold -0.25 ps at FF
                           (SPEF read back), IR drop 2.13% on VDD and 1.97% on VSS
GDS              9 s       kit cell layouts merged; the fakerams stay empty, as the kit
                           ships them
===============  ========  ==============================================================

The detailed router held 15 to 18 GB. The IR figure is OpenROAD's own, at
the flow's default activity and without the SRAM power, so it is an
estimate. ``signoff run --early`` passed (lock, placement, constrained,
exceptions, sdc) on a placed database of the development netlist, with the
port entries of section 11 in a trial configuration.

11. Open items
==============

The following items are open.

1. The port driver (``BUFx4_ASAP7_75t_L``) and load (5 fF), the
   functional ``scan_out`` budget (0.581 ns) and the scan_shift budgets
   (2.5 ns in and out) are the flow's own choice, since the locked limits
   give none. ``signoff/eqm.toml`` carries them as port entries, without
   which the sdc check fails.
2. Extracted hold read in the extraction session was 20 ps worse than with
   the SPEF read back for each corner. The final stage now reads it back.
3. The flow loads the SS and FF corners. Only the clock slew step reads
   TT, for the clock pin slew.
4. The placed utilization is reported by ``check_floorplan.py`` but held to
   no limit.
5. The routed repair's hold delay cells are placed on placement estimates
   and can drive two loads far apart. In R25 one such ``HB4xp67`` was
   1.8 fF heavier once routed and took the routed setup from +39.5 to
   +12.4 ps on its path (R25 record, section 3). The final threshold swaps
   recover such a loss without a new wire.
