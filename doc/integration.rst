.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the EQM in the cluster
.. ----------------------------------------------------------------------------

====================================
EQM Event Queue Manager: Integration
====================================

1. Block
========

The EQM is delivered as one hard block, ``eqm``, with the views that
``make views`` writes from the final layout (section 7): GDS, DEF, two
netlists, an abstract LEF, SPEF, a Liberty model for each corner and the
SDC of each mode. The block is an
L of 217.728 by 136.080 um with its northeast quarter (from x = 108.864 um
and y = 68.040 um) left to the cluster's interrupt controller and register
fabric. The SoC places two copies, one for each cluster of eight DSP cores.

2. Pins
=======

The pins are listed by edge in the following table. Producer, consumer and
core buses keep the lowest index at the south or west end of their edge.

======================================================  ===============================  =======
Interface                                               Edge                             Layer
======================================================  ===============================  =======
``prod_*``, producers 0 to 11 from south to north       West                             M4
``cons_*``, consumers 0 to 7 from west to east          South                            M5
``s_axi_*``, ``aclk``, ``aresetn``                      Notch, west-facing               M4
``irq``, ``doorbell_*``, ``clk``, ``rst_n``             Notch, south-facing              M5
``scan_*``                                              East edge of the south arm       M4
======================================================  ===============================  =======

3. Clocks
=========

``clk`` and ``aclk`` enter at the inner corner of the L. ``aclk`` must be
``clk`` divided by two by the cluster's clock controller, with every rising
edge of ``aclk`` on a rising edge of ``clk``, because the AXI front end and
the register file exchange data without synchronizers. The two trees inside
the block are balanced to the same mean insertion delay at the registers.
On the routed block of run R13 the mean was 342.8 ps for ``clk`` and
339.0 ps for ``aclk`` at SS, and 201.1 ps and 194.8 ps at FF (section 7.4).
The port budgets count from this mean arrival, so the cluster must deliver
both clocks with equal latency to the two pins.

4. Resets
=========

``rst_n`` and ``aresetn`` are asynchronous active-low inputs, each
synchronized inside by two flops. ``rst_n`` must stay low for at least 16
``clk`` cycles and ``aresetn`` for at least 8 ``aclk`` cycles. Either can be
applied alone, with the outcomes of section 8 of the interface document.

5. Supply
=========

The block's supply pins are its M9 straps of ``VDD`` and ``VSS`` (1.6 um
wide, 21.6 um pitch) and the M8 straps below them, which carry the supply
alone. The cluster grid is expected to drop onto every M9 strap of the block,
so the static drop inside the block stays within its share of the 3% limit.
The drop figure of the sign-off run assumes feed points on every M9 strap.
The eight SRAMs are taken at 3 mW for each 256x64 macro and 2 mW for each
256x32 macro.

6. Test
=======

In the scan_shift mode ``scan_mode`` and ``scan_en`` are held at 1 and both
clocks run at 100 MHz in phase. The 16 chains run from ``scan_in[n]`` to
``scan_out[n]``. Chain 15 holds only the ``aclk`` flops (55), and chains 0
to 14 hold 658 or 659 ``clk`` flops each. Every scan flop is an ``SDFH``
cell, whose only output is inverted, so a chain inverts its data at every
hop. ``scan_shift.sh`` gives each chain's parity. In function both test
inputs are tied to 0.

7. Hand-off views
=================

7.1 Building
------------

The views are written by make from a final database folder, with the
committed scripts alone. The targets are listed in the following table.

=======================  ======================================================
Target                   Writes
=======================  ======================================================
``make views``           Views of ``build/eqm`` in ``build/eqm/views``, after
                         the flow's final stage
``make eco-views``       Views of the ECO's ``build/eco`` in
                         ``build/eco/views``, with the ECO's derived
                         extraction rules
``make views-read``      Read-back of the views (section 7.5)
``make eco-views-read``  Read-back of the ECO's views
=======================  ======================================================

``VIEWS_FROM`` and ``VIEWS_DIR`` (``ECO_VIEWS_FROM`` and ``ECO_VIEWS_DIR``
for the ECO) point the targets at the folder of another run, which is then
read as it stands. With ``make -j2`` and four threads a session, the views
of R13 took about four minutes and their read-back about two.

7.2 Files
---------

The files of a views folder are listed in the following table.

=================================  ============================================
File                               Content
=================================  ============================================
``eqm.gds``                        Layout as streamed by the flow. The
                                   fakeram cells are empty, since the kit has
                                   no layout for them.
``eqm.def``                        Routed design
``eqm.v``                          Netlist for timing, without supplies,
                                   fillers and taps
``eqm_pg.v``                       Netlist for LVS, with ``VDD`` and ``VSS``
                                   ports and every instance
``eqm.lef``                        Abstract: signal pins on M4 and M5,
                                   ``VDD`` and ``VSS`` on the M8 and M9 straps,
                                   obstructions on every layer over the L, none
                                   over the notch
``eqm.spef``                       Parasitics of the routed block
``eqm_SS.lib``, ``eqm_TT.lib``,    Timing model of the ``func`` mode at each
``eqm_FF.lib``                     corner
``eqm_func.sdc``,                  Constraints of each mode (section 7.3)
``eqm_scan_shift.sdc``
``lib/``                           Run-time copies of the kit's SEQ Liberty
                                   for flat timing (section 7.3)
``read_back/``                     Read-back reports
=================================  ============================================

Sign-off extracts SS, TT and FF with one set of rules, the kit's for the
frozen design and the derived rules for the ECO, so one SPEF serves all
three corners. The SPEF of R13 and that of E13 equal sign-off's own
extractions.

7.3 Constraints
---------------

The SDC of each mode holds the clocks and their relation, the port budgets,
the case analysis and the exceptions with their reasons, as the block was
signed off, and needs no other file. Times are in ps and capacitances in
fF, and the clocks are propagated. The budgets count from one register of
each tree, the one whose arrival is nearest the mean at SS, TT and FF. The
header names it with the means, and the SDC therefore serves flat timing
with ``eqm.v``. Drivers and loads are left to the level above. The header
lists those that the block was closed with, a ``BUFx4_ASAP7_75t_L`` on
every input and 5 fF on every output.

The kit's ICG cells condition their clock arcs on their enables, and
OpenSTA passes no clock edge where ``scan_en`` holds one at 1. Flat timing
of the ``scan_shift`` mode must read the SEQ copies of ``lib/``, which lack
that condition.

7.4 Timing model
----------------

Each Liberty was written in a session with only its corner loaded. What it
assumes is listed in the following table.

===================  =========================================================
Item                 Assumption
===================  =========================================================
Mode                 ``func``, with ``scan_mode``, ``scan_en`` and
                     ``scan_in`` held at 0. The scan ports have no arcs.
Inputs               An ideal edge, with no driver. Setup and hold are
                     single values.
Outputs              Clock-to-output in a table over the load from 2.88 to
                     184 fF. The pin capacitance includes the block's wire to
                     the pin.
Clock ports          Insertion delay as the earliest and latest clock tree
                     path
Derates              None. The level above applies its own.
Supplies             ``VDD`` and ``VSS`` as supply pins at the corner's
                     voltage
===================  =========================================================

The level above counts the delay of its own drivers. A
``BUFx4_ASAP7_75t_L`` on ``clk`` adds 18.7 ps at SS and 8.0 ps at FF to
every arc of R13, and one on a data input adds 5 to 8 ps at SS. The clocks
must be propagated into the model: with an ideal clock, OpenSTA takes the
clock at the model's registers and removes the model's insertion delay from
every arc.

The model gives each output one clock-to-output arc, the latest arrival,
which also serves hold. At FF the earliest arrival is up to 15.9 ps sooner
on R13 and 15.7 ps on E13 (``s_axi_awready``), so hold at the level above
on paths from the block's outputs is optimistic by that much unless it is
timed flat with ``eqm.v`` and ``eqm.spef``.

The insertion delays are listed in the following table, in ps, with the
earliest and latest of the model (rising edge, without derates) and the
mean from which the budgets count (5% derates).

=====  ======  =======  ========  =======  ========  =========  ========
Run    Corner  clk min  clk mean  clk max  aclk min  aclk mean  aclk max
=====  ======  =======  ========  =======  ========  =========  ========
R13    SS      268.1    342.8     360.7    321.7     339.0      346.0
R13    TT      200.0    252.7     270.5    235.5     247.9      251.9
R13    FF      161.1    201.1     226.4    185.4     194.8      197.1
E13    SS      277.8    353.1     380.7    325.9     345.2      354.2
E13    TT      206.7    259.6     286.3    238.5     252.1      257.4
E13    FF      166.2    206.2     233.9    187.6     197.7      201.0
=====  ======  =======  ========  =======  ========  =========  ========

Every port is registered at a flop, so no arc of the model passes through
an SRAM, and none rests on the typical-only fakeram views.

7.5 Read-back
-------------

``make views-read`` reads the views as a new user would, each in a fresh
session. ``scripts/read_views.tcl`` places the LEF and one corner's Liberty
under a one-instance top in OpenROAD, checks the supply pins and the
obstructions, links, and reads the arcs of 14 ports.
``scripts/read_views_flat.tcl`` times ``eqm.v`` with ``eqm.spef`` and each
mode's SDC in sta at the same corner. It computes the same arcs flat and
the worst slack with the sign-off drivers and loads. On R13 and E13 the
setup and hold arcs equal the flat ones to 0.1 ps, clock-to-output is 0.2
to 0.6 ps early, and the worst slack of every mode and corner is within
0.65 ps of sign-off's.
