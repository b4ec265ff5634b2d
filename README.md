# EQM: event queue manager of a 5G baseband DSP cluster

The EQM is the event hub of one DSP cluster. Twelve accelerator producer
ports post 64-bit event descriptors into 64 queues (eight priority levels for
each of eight DSP cores), held in a 1,024-entry linked-list store of four
banks on eight fakeram macros. Eight consumer ports drain the queues in
batches of one to eight events, a notification unit rings per-core doorbells
and interrupts, and an AXI4-Lite slave on a divided clock reaches thresholds,
masks and status. The block is implemented flat on ASAP7 for 860.16 MHz at
SS (0.63 V, 100 C) with 5% on-chip variation, in an L-shaped outline.

![Design after the clock tree](runs/eqm_cts.png)

The picture shows run R07 after the clock tree: the L, the descriptor SRAMs
along the north edge of the west arm, the link SRAMs under the notch, and the
M5 to M9 grid. Cells crowd the west strip of producers 8 to 11 and a band
along the consumer edge, where global routing is at capacity.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow
through global routing are at full size, the functional checks of the
sign-off command pass, and CI passes (clean clone at commit `6e89ef6`). No
run has finished detailed routing, so there is no GDS, no whole sign-off run
and no `signoff/pending` list. The best database is run R08 (commit
`67185cf`) at global route: no overflow, setup +0.8 ps at SS and hold +1.7 ps
at FF on the global routes. The RTL is frozen at commit `8691377`, with the
outline below fixed in `flow/floorplan.tcl`. Each figure names its run;
`runs/runs.rst` gives the commit of each run.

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
| Outline | 1.6:1, northeast quarter notched | 217.728 x 136.080 um, notch corner (108.864, 68.040) | R02 |
| Setup WNS at SS, placed, ideal clocks | within 5% of the period (-58 ps) | +48.1 ps | R07 |
| Setup WNS at SS after the clock tree | >= 0 ps | +0.3 ps | R08 |
| Hold WNS at FF after the clock tree | >= 0 ps | +9.9 ps | R08 |
| Global route overflow | 0 | 0 | R08 |
| Setup WNS at SS, global route, after repair | >= 0 ps | +0.8 ps | R08 |
| Hold WNS at FF, global route, after repair | >= 0 ps | +1.7 ps | R08 |
| Detailed route markers after the first pass | 0 at the end | 40,201 (stopped) | R07 |
| Clock insertion at SS, mean (`clk`, `aclk`) | <= 387.5 ps (plan 5.1) | 342.0 ps, 338.6 ps | R08, built tree, placement estimate |
| Clock register spread at SS (`clk`) | <= 116.3 ps (plan 5.1) | 82.1 ps | R08, as above |
| `aclk` mean against `clk` mean | within 10 ps (plan 5.1) | 3.4 ps at SS, 6.1 ps at FF | R08, as above |
| SLVT share | <= 28% of cells | 3.1% | R08, global route |
| Setup and hold, extracted, both modes, SS and FF | >= 0 ps | open | |
| Static IR drop | <= 3% per rail | open | |
| DRC, LVS | clean | open | |
| Kit update ECO | see the plan, section 9 | open | |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | Flow stages, each saving its database under `build/eqm/` |
| `make own-checks` | Scan shift, SLVT share, clock targets and floorplan checks on the final layout |
| `make signoff` | Every stage to GDS, the whole sign-off run and the own checks |

## Documents

- `doc/plan.rst`: architecture, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, the specification
- `doc/design_review.rst`: review findings and what covers each
- `doc/testbench.rst`, `doc/model.rst`, `doc/scan.rst`, `doc/flow.rst`
- `runs/`: run table and records

## Open items

No run has finished detailed routing, so the GDS, the hand-off views, the
whole sign-off run in both modes and `signoff/pending` are open. The next
work, in order:

- Detailed routing. The first pass leaves 34,844 (R04) to 40,201 (R07)
  markers in about an hour on 8 threads, led by end-of-line keep-outs and
  shorts on M2, whatever the hold buffers, the layer settings of global
  routing or the `scan_en` buffer tree; R04's later passes fell only to about
  6,000 in three more hours. This points at pin access among densely placed
  cells (the west strip and the band along the consumer edge in the
  picture). The next change is a lower local placement density, judged on
  R08's netlist at the first pass.
- Stream the GDS, run `make signoff` (the whole sign-off and the own scan
  shift, SLVT, clock and floorplan checks on the final layout), record the
  figures in `runs/signoff.csv`, and list every miss in `signoff/pending`.
- The clock targets of the plan are met on R08's built tree (342.0 ps mean
  insertion, 82.1 ps spread, `aclk` 3.4 ps from `clk` at SS, placement
  estimate) and are still to be measured on the final layout. Two link SRAMs
  are clocked 25 ps after the mean flop, where the plan wants them ahead,
  because no early tap lies within 45 um of them.
- The gated clock roots of the 64 queues cross the queue table at
  y = 21 to 23 um, where global routing is at capacity (R05a to R07).
- Timing repair after detailed routing has no working script: the detailed
  router rerouted every net over the kept wires (`runs/r05_chains_and_routing.rst`).
  Timing is therefore repaired at global route, where the incremental maze
  router stalls unless every layer keeps three quarters of its tracks.
- The kit update ECO on the routed database, with its own sign-off
  configuration `eqm_eco`.
- The port driver (BUFx4, 5 fF), the `scan_out` budget in function and the
  2.5 ns budgets of the scan_shift mode are implementation choices, because
  the specification gives none.
