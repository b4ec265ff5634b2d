# EQM: event queue manager of a 5G baseband DSP cluster

The EQM is the event hub of one DSP cluster. Twelve accelerator producer
ports post 64-bit event descriptors into 64 queues (eight priority levels for
each of eight DSP cores), held in a 1,024-entry linked-list store of four
banks on eight fakeram macros. Eight consumer ports drain the queues in
batches of one to eight events, a notification unit rings per-core doorbells
and interrupts, and an AXI4-Lite slave on a divided clock reaches thresholds,
masks and status. The block is implemented flat on ASAP7 for 860.16 MHz at
SS (0.63 V, 100 C) with 5% on-chip variation, in an L-shaped outline.

![Routed design, run R13](runs/eqm_route.png)

The picture shows run R13 after detailed routing, M2 to M7: the L, the
descriptor SRAMs along the north edge of the west arm and the link SRAMs
under the notch, with the densest wiring over the queue table in the south
arm.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow
are at full size, and the RTL is frozen at commit `8691377`, with the
outline below fixed in `flow/floorplan.tcl`. The signed-off figures in the
table are those of run R13 (flow of commit `a8e162d`) and of the kit update
ECO on it (E13), the last runs whose sign-off was recorded
(`runs/signoff.csv`). R13 passes every check but data slew at FF, and E13
misses hold, one clock pin and data slew.

Since then the flow plans what R13 and E13 repaired after routing (runs R14
to R16, `runs/r14_planned_trees.rst`): a `scan_en` buffer tree built at
placement, clock leaves moved, sized and split at the tree, SRAM clock taps
chosen by their measured lead, setup margins of 40, 35 and 30 ps at the
tree, global route and routed repair (plan, section 7.5), and a routed
repair that routes only the nets it changes (runs E15 and E16,
`runs/eco15_incremental_route.rst`). On R14, data slew passes at every
corner, and R16's flow figures after routing are +30.1 ps of setup at SS
and +2.5 ps of hold at FF. A clean `make signoff` of the present flow is
the next recorded run. Each figure names its run; `runs/runs.rst` gives
the commit of each run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue rate, sustained workload | >= 0.9 per cycle | 1.000 | bench `test=workload` |
| Dequeue rate, sustained workload | >= 0.9 per cycle | 1.001 | bench `test=workload` |
| Doorbell latency, uncontended | <= 6 cycles | 5 | bench `test=latency` |
| First event latency, uncontended | <= 6 cycles | 5 | bench `test=latency` |
| Batch interval, one queue | <= 2 cycles per event | 2.000 | bench `test=batch` |
| Bench runs | all pass | 12 of 12 | `signoff --only design,bench` |
| Coverage, lines and branches | >= 90% | 100%, 99.4% | `signoff --only coverage` |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | `signoff --only mutants` |
| Cells, first synthesis | about 50,000 (at most 150,000) | 45,139 | R01 |
| Starting utilization over the L | 52% | 52.09% | R02 |
| Outline | 1.6:1, northeast quarter notched, at most 29,629 um2 | 217.728 x 136.080 um, notch corner (108.864, 68.040) | R02 |
| Global route overflow | 0 | 0 | R10, R14, R16 |
| Detailed route markers | 0 | 0 after seven passes | R13, R14, R16 |
| Setup WNS, extracted, SS | >= 0 ps | +5.5 ps (`func`), +54.7 ps (`scan_shift`) | R13, sign-off |
| Hold WNS, extracted | >= 0 ps | +1.9 ps (`func`, FF), +0.4 ps (`scan_shift`, SS) | R13, sign-off |
| Clock pin slew at TT, worst pin | <= 60 ps | 58.5 ps | R13, sign-off |
| Data slew | <= 320 ps | 324.4 ps at FF on 12 pins (R13); passes at every corner and mode (R14) | R13, R14, sign-off |
| Static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (ideal supplies on the M9 pins) | R13, sign-off |
| Clock insertion at SS, mean (`clk`, `aclk`) | <= 387.5 ps (plan 5.1) | 342.8 ps, 339.0 ps | R13, final layout, extracted |
| Clock register spread at SS (`clk`) | <= 116.3 ps (plan 5.1) | 83.1 ps | R13, as above |
| `aclk` mean against `clk` mean | within 10 ps (plan 5.1) | 3.8 ps at SS, 6.3 ps at FF | R13, as above |
| SLVT share | <= 28% of cells | 3.35% | R13, final layout |
| Scan shift, 16 chains, final netlist | every chain returns its pattern | pass | R13 |
| DRC, LVS | clean | clean (DRC on 62 of 308 windows) | R13, sign-off |
| Kit update ECO: banned cells, macros and pins, kept cells in place | none left, none moved, >= 95% | 591 cells replaced, none moved, 99.99% | E13, E15, E16 |
| Kit update ECO: clock pin slew at TT, worst pin | <= 60 ps | 76.9 ps (E13); passes (E16) | E13, E16, sign-off |
| Kit update ECO: static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% | E13, sign-off |
| Kit update ECO: sign-off with the scaled capacitance | SIGNOFF PASS | FAIL: shift hold -4.6 ps (SS), data slew 374.2 ps | E16, sign-off |

## Build and test

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs rumur (Debian package `rumur`).

The test command, which `.ci/run` calls, is:

    make test

It runs the reference model's tests, `signoff lock`, the function checks of
`signoff run signoff/eqm.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement and scan stitching with its own floorplan
check, and `signoff run --early` on the placed database.

Other targets are listed in the following table.

| Target | Does |
|---|---|
| `make bench` | Every testbench run in Verilator |
| `make fourstate` | Icarus four-state run, no unknown control output after reset |
| `make scanshift` | Shift simulation through every scan chain |
| `make model` | The two Murphi models of the linked-list protocol |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-repair`, `final` | Flow stages, each saving its database under `build/eqm/` |
| `make views`, `make eco-views` | Hand-off views of the final layout and of the ECO: GDS, DEF, netlists with and without supplies, abstract LEF, SPEF, the SDC of each mode and a Liberty of each corner, under `views/` of the build folder |
| `make views-read`, `make eco-views-read` | The views read back in fresh sessions and compared with flat timing |
| `make eco` | Kit update ECO on the final database, under `build/eco/`, with its own checks |
| `make own-checks` | Scan shift, SLVT share, clock targets and floorplan checks on the final layout |
| `make signoff` | Every stage to GDS, the ECO, both sign-off runs and the own checks on both layouts (`SIGNOFF_ARGS=--record` records the figures) |

## Documents

- `doc/plan.rst`: architecture, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, the specification
- `doc/design_review.rst`: review findings and what covers each
- `doc/testbench.rst`, `doc/model.rst`, `doc/scan.rst`, `doc/flow.rst`
- `doc/eco.rst`: the kit update ECO
- `runs/`: run table and records

## Open items

- A clean `make signoff` of the present flow (frozen design and ECO) has
  not yet finished, so none of the flow changes since R13 are signed off.
- The routed repair still splits clock leaves over 57 ps at TT when the
  clock slew step lists any (R16: three leaves, 57.5 to 60.7 ps), and the
  hold repair then judges the split leaf on its placement estimate: R16's
  one hold endpoint under +9.5 ps at FF (+2.45 ps) sits on such a leaf. The
  tree stage now moves leaf buffers to their sinks' centre so that no
  split is needed, which R16 did not yet have.
- The plan's hold target after routing (+8 ps in every mode and corner) was
  not met by R16's flow figures (+2.5 ps at FF).
- The worst setup paths end on clock gate enables, whose clock pins the
  tree builder places ahead of the registers behind them (R13: 212.7 ps
  against 333.2 ps at SS). The flow carries that by margin; the gates'
  lead is not reduced.
- The kit update ECO (E16, on R13) misses shift hold at SS (-4.6 ps on the
  `scan_in[6]` chain input, whose kept wire's coupling changed) and data
  slew on nets that its first repair sized on placement estimates. The ECO
  now repairs a second time on the extraction of its first routes; that has
  not yet run.
- The detailed router stopped once on an untouched pin without access point
  (`DRT-1231`, E16); the routing rounds cleared it, and its cause is not
  known.
- The hand-off views were last built from R13 and E13 and are not
  committed; `make views` and `make eco-views` rebuild them. The Liberty
  gives each output one clock-to-output value, so hold at the level above
  on paths from the block's outputs is optimistic by up to 15.9 ps at FF
  (`runs/views_handoff.rst`), and only the `func` mode has a Liberty.
- The port driver (BUFx4, 5 fF), the `scan_out` budget in function and the
  2.5 ns budgets of the scan_shift mode are implementation choices, because
  the specification gives none.
