.. ----------------------------------------------------------------------------
.. scan.rst : scan chains of the EQM and their shift check
.. ----------------------------------------------------------------------------

====================================
EQM Event Queue Manager: Scan Chains
====================================

1. Scan structure
=================

Every flop of the EQM is an ``SDFHx*`` scan flop. The flops are swapped in
after the floorplan and stitched into 16 chains after global placement, then
stitched again along the built clock trees, leaf clock net by leaf clock net,
so that few hops join flops of two leaf nets and need hold buffers. The
``clk`` flops are shared out over chains 0 to 14 in equal parts, and the
``aclk`` flops form chain 15 alone, so no chain changes clock and no lockup
latch is needed. ``SDFHx*`` has only a ``QN`` output, so every stage inverts
and a chain of odd length returns its pattern inverted.

The scan ports take the following values in the scan_shift mode.

=====================  =========  ==========  ============================================================
Port                   Direction  Shift       Function
=====================  =========  ==========  ============================================================
``scan_in[15:0]``      input      data        Chain inputs, bit ``i`` feeds chain ``i``
``scan_out[15:0]``     output     data        ``QN`` of the last flop of each chain
``scan_en``            input      1           Selects ``SI`` at every flop, test enable of every clock gate
``scan_mode``          input      1           Bypasses both reset synchronizers
``clk``, ``aclk``      input      10 ns       Pulsed together
=====================  =========  ==========  ============================================================

2. Shift check
==============

2.1 Chain trace
---------------

``scripts/scan_shift.sh`` writes the netlist from the database with
``write_verilog`` and derives every chain from that netlist alone, so the
check does not depend on the stitcher's own report. Each chain is traced
from its ``scan_out`` bit back through ``SI`` pins, buffers and inverters
until a port is reached. The trace gives the length of the chain and its
inversion parity, which counts one for each flop and one for each inverter
on the path. The clock pin of every flop is traced through buffers,
inverters and clock gates to a port.

The run fails on any of the following:

1. A trace that ends anywhere but the chain's own ``scan_in`` bit, or that
   passes through a cell other than a buffer, an inverter or a scan flop.
2. An empty chain.
3. A flop on chain 15 that is not clocked by ``aclk``, a flop on chains 0 to
   14 that is not clocked by ``clk``, or an inverted clock.
4. A flop on two chains, a scan flop on no chain, or a flop without scan.
5. A chain that ends on a synchronizer's first stage, which is a flop whose
   ``D`` comes from ``rst_n`` or ``aresetn`` through buffers only.

2.2 Simulation
--------------

The netlist is simulated with Icarus. The kit ships behavioural models for
its RVT cells only, so the run makes copies under the ``_L`` and ``_SL``
names of the netlist with the same functions. Their specify blocks are
removed, and each ``delayed_*`` net, which the kit drives from
``$setuphold`` alone, is tied to its pin. Flop and latch outputs get 20 ps of
delay, so that a flop deep in the zero-delay clock tree cannot take its
neighbour's new state on the same edge. The kit's clock gate model is used
as it is. The two fakeram models are used with their specify blocks removed.

The testbench holds ``scan_en`` and ``scan_mode`` at 1, both resets
deasserted and every other input at 0. It pulses ``clk`` and ``aclk``
together at 10 ns. In every cycle a pseudo-random 16-bit word from a fixed
seed is applied to ``scan_in``, and ``scan_out`` is sampled before the
rising edge. The run lasts twice the longest chain plus 64 cycles. A chain
of length N and parity P passes when every sample from cycle N on equals the
bit applied N cycles earlier, inverted when P is 1. A sample of X or Z
fails.

2.3 Running
-----------

The check is run as ``scripts/scan_shift.sh [--fault] [ODB_OR_NETLIST]``.
Without an argument it takes ``build/eqm/6_final.odb``, else
``3_place.odb``, else ``3_2_chains.odb``, and it warns when the chosen
database is older than ``3_2_chains.odb``. A written netlist (``.v``) can be
given instead of a database. The run ends with ``SCAN SHIFT PASS`` or
``SCAN SHIFT FAIL``, with one ``FAIL`` line for each fault found. Its files
are in ``build/scan_shift/shift`` (``build/scan_shift/fault`` with
``--fault``), and ``result.txt`` there holds the report. A run takes about
45 s at 48,000 cells, most of it in ``vvp``.

3. Results
==========

The runs in the following table all passed, with the same chain lengths.

==========================  ================  =========  ==========  ==========
Database                    Written           Instances  Scan flops  Result
==========================  ================  =========  ==========  ==========
``3_2_chains.odb``          2026-12-25 07:16  40,811     4,924       PASS
``3_place.odb``             2026-12-25 07:26  42,679     4,924       PASS
``4_cts.odb``               2026-12-25 07:28  48,379     4,924       PASS
==========================  ================  =========  ==========  ==========

The chains measured on ``4_cts.odb``, after the clock tree was built, are
listed in the following table. A parity of 1 means that ``scan_out``
returns the pattern inverted.

=====  =======  =====  ======  ======
Chain  Clock    Flops  Parity  Result
=====  =======  =====  ======  ======
0      clk      323    1       pass
1      clk      324    0       pass
2      clk      323    1       pass
3      clk      324    0       pass
4      clk      324    0       pass
5      clk      323    1       pass
6      clk      324    0       pass
7      clk      323    1       pass
8      clk      324    0       pass
9      clk      324    0       pass
10     clk      323    1       pass
11     clk      324    0       pass
12     clk      323    1       pass
13     clk      324    0       pass
14     clk      324    0       pass
15     aclk     70     0       pass
=====  =======  =====  ======  ======

The ``clk`` chains are balanced to within one flop. Chain 15 holds the 70
``aclk`` flops and is shorter than the others, which costs nothing because
a load takes as many cycles as the longest chain (324 cycles, 3.24 us at
10 ns). Neither synchronizer first stage ends a chain. The stage of
``u_axi_reset`` is flop 9 of 70 on chain 15, and the stage of
``u_core_reset`` is flop 162 of 323 on chain 12.

4. Broken chain
===============

With ``--fault`` the run ties ``SI`` of the middle flop of chain 5 to 0 in a
copy of the netlist and simulates the copy. The expected lengths and
parities still come from the intact netlist. On ``4_cts.odb`` the cut is at
flop 162 of 323 (``threshold_q[48][1]``), and the run failed on chain 5
alone, as follows.

.. code-block:: text

   fault      chain 5, SI of flop 162 (threshold_q[48][1]$_SDFFCE_PN1P_) tied to 0
   FAIL cut copy, chain 5: trace reaches 1'b0 instead of scan_in[5] after 162 flops from scan_out
   FAIL cut copy, 161 scan flops on no chain, first count_q[238]$_SDFF_PN0_
   FAIL chain 5: scan_out stuck at 0, first miss at cycle 324 (expected 1, read 0)
   SCAN SHIFT FAIL

Both the trace of the cut copy and the simulation found the fault, and the
other 15 chains passed.

5. Limits
=========

The simulation has no delays, so it shows that every chain is connected and
shifts, but not that shift meets timing. Shift timing is judged by
sign-off in the scan_shift mode. Capture is not simulated. The test enable
of the clock gates is not traced, but a gate that stopped its clock in
shift would leave its flops at X and fail their chain.
