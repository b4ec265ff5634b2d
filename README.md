# EQM: event queue manager of a 5G baseband DSP cluster

The EQM is the event hub of one DSP cluster. Twelve accelerator producer
ports post 64-bit event descriptors into 64 queues (eight priority levels for
each of eight DSP cores), held in a 1,024-entry linked-list store of four
banks on eight fakeram macros. Eight consumer ports drain the queues in
batches of one to eight events, a notification unit rings per-core doorbells
and interrupts, and an AXI4-Lite slave on a divided clock reaches thresholds,
masks and status. The block is implemented flat on ASAP7 for 860.16 MHz at
SS (0.63 V, 100 C) with 5% on-chip variation, in an L-shaped outline.

![Routed design, run R19](runs/eqm_route.png)

The picture shows run R19 after detailed routing, M2 to M7: the L, the
descriptor SRAMs along the north edge of the west arm and the link SRAMs
at the east end of the south arm, with the densest wiring over the queue
table in the south arm.

## Status

Run R19 is `make signoff SIGNOFF_ARGS=--record` on a clean checkout of
commit `fe505e1` (flow of `81163cb`), with `build/` empty
(`runs/r19_clean_signoff.rst`). It gave `SIGNOFF PASS eqm: 28 passed`
(lock compared) with setup +19.8 ps, hold +8.9 ps, clock pin slew 50.5 ps
at TT, data slew 244.0 ps and IR drop 1.63%/2.07%. Its own clock report
fails on one item, `aclk` 11.2 ps ahead of `clk` at FF against 10 ps, and
the setup figure misses the plan's +30 ps margin. Its kit update ECO (E19)
had not finished when this was written, and the table below still gives
R17 and E17.

Both levels pass the sign-off command, and neither is **signed off**,
because one of the project's own checks fails on both. Run R17 is `make
signoff SIGNOFF_ARGS=--record` on a clean checkout of commit `1e7de71`
with `build/` empty (`runs/r17_clean_signoff.rst`), and E17 is the kit
update ECO in the same run (`runs/e17_clean_eco.rst`). The run rebuilt
every stage to GDS and the ECO, and gave `SIGNOFF PASS eqm: 27 passed`
and `SIGNOFF PASS eqm_eco: 28 passed` (`runs/excerpts/r17_signoff.txt`,
`runs/excerpts/e17_signoff.txt`, figures in `runs/signoff.csv`). Scan
shift, SLVT share, floorplan and the four-state run pass at both levels.
The clock report fails at both on the register spread at SS (202.2 and
213.4 ps against 116.3 ps, from one SRAM tap 142 ps ahead of the mean) and
on the `aclk` balance (11.7 and 16.2 ps against 10 ps), so `make signoff`
ended with an error; `signoff/pending` lists both. The tree stage has
changed since that run (open items), so the flow in the repository is not
the one that R17 ran. The RTL is frozen at
commit `8691377`, with the outline fixed in `flow/floorplan.tcl`. Each
figure names its run; `runs/runs.rst` gives the commit of each run. CI
passed in a clean clone at commit `81163cb`.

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
| Global route overflow | 0 | 0 | R17 |
| Detailed route markers | 0 | 0 after eight passes | R17 |
| Setup WNS, extracted, SS | >= 0 ps (plan: +30 ps) | +29.9 ps (`func`), +43.9 ps (`scan_shift`) | R17, sign-off |
| Hold WNS, extracted | >= 0 ps (plan: +8 ps) | +5.1 ps (`func` and `scan_shift`, FF), +8.4 ps (`scan_shift`, SS) | R17, sign-off |
| Clock pin slew at TT, worst pin | <= 60 ps (plan: 53 ps) | 49.8 ps | R17, sign-off |
| Data slew, worst pin | <= 320 ps | 287.2 ps at FF | R17, sign-off |
| Static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (ideal supplies on the ten M9 pins of each rail; estimate) | R17, sign-off |
| Clock insertion at SS, mean (`clk`, `aclk`) | <= 387.5 ps (plan 5.1) | 351.3 ps, 339.6 ps | R17, own clock report |
| Clock register spread at SS (`clk`) | <= 116.3 ps (plan 5.1) | FAIL: 202.2 ps with the SRAM pins, 105.3 ps for the registers alone | R17, as above |
| `aclk` mean against `clk` mean | within 10 ps (plan 5.1) | FAIL: 11.7 ps at SS, 11.2 ps at FF | R17, as above |
| SLVT share | <= 28% of cells | 3.39% | R17, final layout |
| Scan shift, 16 chains, final netlist | every chain returns its pattern | pass | R17 |
| DRC, LVS | clean | clean (DRC on 62 of 308 windows) | R17, sign-off |
| Kit update ECO: banned cells, macros and pins, kept cells in place | none left, none moved, >= 95% | 591 cells replaced, none moved, 99.98% | E17, `scripts/check_eco.py` |
| Kit update ECO: setup and hold WNS | >= 0 ps | +11.1 ps (`func`, SS), +6.0 ps (FF, both modes) | E17, sign-off |
| Kit update ECO: untouched endpoints against R17 under the scaled RC | within a few ps | worst hold at FF +6.0 ps against +6.3 ps; near-critical moves -9.2 to +99.4 ps (setup), -6.8 to +9.4 ps (hold, FF) | E17, `scripts/untouched_paths.tcl` |
| Kit update ECO: clock pin slew at TT, worst pin | <= 60 ps | 54.4 ps | E17, sign-off |
| Kit update ECO: data slew, worst pin | <= 320 ps | 301.0 ps at FF | E17, sign-off |
| Kit update ECO: static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (estimate) | E17, sign-off |
| Kit update ECO: sign-off with the scaled capacitance | SIGNOFF PASS | SIGNOFF PASS, 28 checks; own clock report fails | E17 |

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

- The own clock report fails on R17 and E17 (`signoff/pending`): one SRAM
  tap (bank 2's descriptor SRAM) put its clock 142 ps ahead of the mean,
  since the tree stage accepted leads of 60 to 140 ps, and the `aclk`
  balance stopped in steps of about 25 ps. The flow after commit `1e7de71`
  (`flow/cts_tree.tcl`) taps the SRAMs 25 to 50 ps ahead, ends the `aclk`
  balance with `BUFx2` inner stages to within 3.5 ps, and counts clock nets
  that drive flops and a lower-level buffer as leaves. On R17's placement
  the tree stage then put the SRAMs 26.5 to 46.4 ps ahead and `aclk` 2.8 ps
  ahead of `clk`, but the changed flow has not been routed or signed off,
  and a clean `make signoff` must run again on it. Through global route
  it read -21.8 ps of setup on one gate enable and -1.9 ps of hold at FF
  (R17 record, section 6), which the routed repair has yet to be shown to
  recover.
- The plan's margins after routing (section 7.5) are met for setup in
  `func` (+29.9 ps, 0.1 ps short) but not for hold (+5.1 ps at FF against
  +8 ps, on a scan hop).
- The routed repair still split two clock leaves of R17 (61.4 and 58.3 ps
  at TT before the split), whose nets drive flops and a lower-level buffer
  and were not treated as leaves by the tree stage at commit `1e7de71`.
- The worst setup paths end on clock gate enables, whose clock pins the
  tree builder places ahead of the registers behind them (R13: 212.7 ps
  against 333.2 ps at SS). The flow carries that by margin; the gates'
  lead is not reduced.
- The kit update ECO (E17) passes sign-off with two repair passes, the
  second on the extraction of the first pass's routes. Near-critical
  endpoints that it left alone still move by up to 9 ps of setup and 7 ps
  of hold, through the coupling of rerouted neighbours.
- The detailed router stopped on an untouched pin without access point
  (`DRT-1231`) in E16 and again in E17, each time on its first round; the
  second round cleared it, and its cause is not known.
- The hand-off views of R17 were built by its run and are not committed;
  `make views` and `make eco-views` rebuild them. The integration notes
  (`doc/integration.rst`) still carry R13's and E13's figures. The Liberty
  gives each output one clock-to-output value, so hold at the level above
  on paths from the block's outputs is optimistic by up to 15.9 ps at FF
  (`runs/views_handoff.rst`), and only the `func` mode has a Liberty.
- The port driver (BUFx4, 5 fF), the `scan_out` budget in function and the
  2.5 ns budgets of the scan_shift mode are implementation choices, because
  the specification gives none.
