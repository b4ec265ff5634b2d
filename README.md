# EQM: event queue manager of a 5G baseband DSP cluster

The EQM is the event hub of one DSP cluster. Twelve accelerator producer
ports post 64-bit event descriptors into 64 queues (eight priority levels for
each of eight DSP cores), held in a 1,024-entry linked-list store of four
banks on eight fakeram macros. Eight consumer ports drain the queues in
batches of one to eight events, a notification unit rings per-core doorbells
and interrupts, and an AXI4-Lite slave on a divided clock reaches thresholds,
masks and status. The block is implemented flat on ASAP7 for 860.16 MHz at
SS (0.63 V, 100 C) with 5% on-chip variation, in an L-shaped outline.

![Routed design, run R20](runs/eqm_route.png)

The picture shows run R20 after detailed routing, M2 to M7: the L, the
descriptor SRAMs along the north edge of the west arm and the link SRAMs
at the east end of the south arm, with the densest wiring over the queue
table in the south arm.

## Status

Release 1.0 is commit `c9fc6f3` (tag `release-1.0`), and CI passed in a
clean clone at it. The commits after it change this README only. Its
figures come from run R19, `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit `fe505e1` with
`build/` empty (`runs/r19_clean_signoff.rst`), and from E19, the kit update
ECO in the same run (`runs/e19_clean_eco.rst`). The flow of that commit is
that of `81163cb`, since the commits between change documents only. The
RTL is frozen at commit `8691377`, with the outline fixed in
`flow/floorplan.tcl`.

| Level | Sign-off command | Own checks | Signed off |
|---|---|---|---|
| Frozen design (`signoff/eqm.toml`), R19 | `SIGNOFF PASS eqm: 28 passed`, lock compared | scan shift, SLVT share, floorplan, four-state pass; clock report fails (`aclk` 11.2 ps ahead of `clk` at FF, against the plan's 10 ps) | **no** |
| Kit update ECO (`signoff/eqm_eco.toml`), E19 | `SIGNOFF PASS eqm_eco: 29 passed`, lock compared | scan shift, SLVT share, floorplan, four-state pass; clock report fails (`aclk` 12.3 ps ahead at SS, 13.5 ps at FF) | **no** |

Neither level is **signed off**, because the project's own clock report
fails on both (`signoff/pending`). The sign-off command's release bars
pass at both levels, with the recorded figures compared
(`runs/excerpts/r19_release.txt`, `runs/excerpts/e19_release.txt`), since
the pending rows name the project's own check and not one of the
command's. The release therefore rests on the best routed databases,
which are not signed off, while the open class (the `aclk` balance) has
had two attempts (R17, R19). The figures are in `runs/signoff.csv`. Each figure names its run, and
`runs/runs.rst` gives the commit of each run.

The targets are listed against the measured results in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue rate, sustained workload | >= 0.9 per cycle | 1.000 | R20, bench `test=workload` |
| Dequeue rate, sustained workload | >= 0.9 per cycle | 1.001 | R20, bench `test=workload` |
| Doorbell latency, uncontended | <= 6 cycles | 5 | R20, bench `test=latency` |
| First event latency, uncontended | <= 6 cycles | 5 | R20, bench `test=latency` |
| Batch interval, one queue | <= 2 cycles per event | 2.000 | R20, bench `test=batch` |
| Bench runs | all pass | 16 of 16 items | R20, sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.4% | R20, sign-off |
| Mutants, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 90% (18 of 20) | R20, sign-off |
| Cells, first synthesis | about 50,000 (at most 150,000) | 45,139 | R20 |
| Starting utilization over the L | 52% | 52.09% | R20, own floorplan check |
| Outline | 1.6:1, northeast quarter notched, at most 29,629 um2 | 217.728 x 136.080 um (29,628 um2), notch corner (108.864, 68.040) | R20, sign-off goals |
| Global route overflow | 0 | 0 | R20 |
| Detailed route markers | 0 | 0 after nine passes | R20 |
| Setup WNS, extracted, SS | >= 0 ps (plan: +30 ps) | +12.6 ps (`func`), +35.2 ps (`scan_shift`) | R20, sign-off |
| Hold WNS, extracted | >= 0 ps (plan: +8 ps) | +9.4 ps (`func` and `scan_shift`, FF), +21.7 ps (`scan_shift`, SS) | R20, sign-off |
| Clock pin slew at TT, worst pin | <= 60 ps (plan: 53 ps) | 52.1 ps | R20, sign-off |
| Data slew, worst pin | <= 320 ps | 252.6 ps at SS | R20, sign-off |
| Port register skew at SS (`clk`, `aclk`) | <= 58.1 ps, <= 116.3 ps | 38.2 ps, 10.5 ps | R20, sign-off |
| Static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (ideal supplies on the ten M9 pins of each rail; estimate) | R20, sign-off |
| Power, workload | none | 49.74 mW, 39.68 mW of it in the SRAMs (estimate) | R20, sign-off |
| Clock insertion at SS, mean (`clk`, `aclk`) | <= 387.5 ps (plan 5.1) | 354.6 ps, 361.3 ps | R20, own clock report |
| Clock register spread at SS (`clk`) | <= 116.3 ps (plan 5.1) | 110.5 ps | R20, own clock report |
| `aclk` mean against `clk` mean | within 10 ps at SS and FF (plan 5.1) | 6.7 ps behind at SS, 1.6 ps ahead at FF | R20, own clock report |
| SLVT share | <= 28% of cells | 3.27% | R20, own check |
| Scan shift, 16 chains, final netlist | every chain returns its pattern | pass | R20, own check |
| DRC, LVS | clean | clean; DRC on three draws of 62 of 308 windows (default, `--seed 2`, `--seed 3`) | R19, sign-off |
| Kit update ECO: banned cells, macros and pins, kept cells in place | none left, none moved, >= 95% | 591 cells replaced, none moved, 99.98% | E19, `scripts/check_eco.py` |
| Kit update ECO: setup and hold WNS | >= 0 ps | +11.2 ps (`func`, SS), +8.3 ps (FF, both modes), +13.8 ps (`scan_shift`, SS) | E19, sign-off |
| Kit update ECO: untouched endpoints against R19 under the scaled RC | within a few ps | worst setup +34.0 against +34.7 ps, hold at FF +8.4 against +9.5 ps; near-critical moves -1.9 to +101.1 ps (setup), -6.8 to +7.0 ps (hold, FF) | E19, `scripts/untouched_paths.tcl` |
| Kit update ECO: clock pin slew at TT, worst pin | <= 60 ps | 56.1 ps | E19, sign-off |
| Kit update ECO: data slew, worst pin | <= 320 ps | 249.3 ps at SS | E19, sign-off |
| Kit update ECO: static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (estimate) | E19, sign-off |
| Kit update ECO: `aclk` mean against `clk` mean | within 10 ps at SS and FF | FAIL: 12.3 ps at SS, 13.5 ps at FF | E19, own clock report |
| Kit update ECO: DRC | clean | clean on three draws (default, `--seed 2`, `--seed 3`) | E19, sign-off |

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
| `make handoff-figures BUILD_FOLDER=... RUN=... ECO_RUN=...` | Every figure of the integration notes from a recorded run's build folder |
| `make signoff` | Every stage to GDS, the ECO, both sign-off runs and the own checks on both layouts (`SIGNOFF_ARGS=--record` records the figures) |

## Documents

- `doc/plan.rst`: architecture, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, the specification
- `doc/design_review.rst`: review findings and what covers each
- `doc/testbench.rst`, `doc/model.rst`, `doc/scan.rst`, `doc/flow.rst`
- `doc/eco.rst`: the kit update ECO
- `doc/integration.rst`: integration notes for the level above, with the figures of R19 and E19
- `runs/`: run table and records

## Open items

- The own clock report fails on the `aclk` balance (`signoff/pending`):
  `aclk` is 11.2 ps ahead of `clk` at FF in R19 (8.3 ps at SS), and
  12.3 ps at SS and 13.5 ps at FF in E19, against 10 ps. The kit update
  slowed the `clk` tree 4 ps more than the `aclk` tree at SS.
  The tree stage balances the two means on the placement estimate at SS
  alone, routing moved `aclk` a further 5.5 ps ahead, and the gap is
  2.9 ps wider at FF than at SS (R19 record, section 3). The balance must
  aim between the corners with the routed shift allowed for. Two
  attempts (R17, R19) have missed it; the register spread (109.0 ps) and
  the SRAM taps' spread now pass.
- The plan's setup margin after routing (section 7.5) is missed: +19.8 ps
  against +30 ps in R19 (R17: +29.9 ps). The routed repair reached
  +31.1 ps, and routing its 352 changed nets took 11.3 ps of it. The worst
  paths end on clock gate enables, whose clock arrives about 150 ps ahead
  of the launching registers (R19 record, section 5). The flow carries
  that by margin; the gates' lead is not reduced. The hold margin (+8 ps)
  is met (+8.9 ps).
- The link SRAMs of banks 0 to 2 are clocked 2.1 to 6.1 ps after the mean
  register arrival at SS, where the plan puts every SRAM clock ahead of
  the registers that drive it. The tree stage's estimate put them 26.5 to
  40.2 ps ahead (R19 record, section 4).
- The detailed router stopped on the same untouched pin without access
  point (`DRT-1231`, `u_dequeue.g_consumer[7].second_meta[20]`, pin SE) in
  E17 and E19, each time on its first round; the second round cleared it,
  and its cause is not known.
- Near-critical endpoints that the ECO left alone still move by up to 7 ps
  of hold at FF through the coupling of rerouted neighbours (E19).
- The Liberty gives each output one clock-to-output value, so hold at the
  level above on paths from the block's outputs is optimistic by up to
  16.4 ps at FF (R19, `runs/excerpts/r19_views_read.txt`), and only the
  `func` mode has a Liberty. Views are not committed; `make views` and
  `make eco-views` rebuild them.
- The port driver (BUFx4, 5 fF), the `scan_out` budget in function and the
  2.5 ns budgets of the scan_shift mode are implementation choices, because
  the specification gives none.
