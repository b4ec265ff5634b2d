# EQM: event queue manager of a 5G baseband DSP cluster

The EQM is the event hub of one DSP cluster. Twelve accelerator producer
ports post 64-bit event descriptors into 64 queues (eight priority levels for
each of eight DSP cores), held in a 1,024-entry linked-list store of four
banks on eight fakeram macros. Eight consumer ports drain the queues in
batches of one to eight events, a notification unit rings per-core doorbells
and interrupts, and an AXI4-Lite slave on a divided clock reaches thresholds,
masks and status. The block is implemented flat on ASAP7 for 860.16 MHz at
SS (0.63 V, 100 C) with 5% on-chip variation, in an L-shaped outline.

![Routed design, run R25](runs/eqm_route.png)

The picture shows run R25 (whose routes R26 shares up to the routed repair) after detailed routing, M2 to M7: the L, the
descriptor SRAMs along the north edge of the west arm and the link SRAMs
at the east end of the south arm, with the densest wiring over the queue
table in the south arm.

## Status

The signed-off release is 1.1, commit `96b7303`, with both levels signed
off from R24 and E24. Run R26 (`runs/r26_clean_signoff.rst`) is the clean
run for release 1.2: `make signoff SIGNOFF_ARGS=--record` on a clean clone
with `build/` empty, the flow to the filled layout at commit `1e94f58` and
from the final stage on at `4e68aa7` (the two commits share every input of
the earlier stages, so their stamps matched). Its frozen design passes
sign-off and the release bars (`SIGNOFF PASS eqm`), with +38.4 ps of setup
at SS, which meets the plan's +30 ps, and +9.6 ps of hold at FF in both
modes. Its kit update ECO, E26, passes sign-off too (`SIGNOFF PASS eqm_eco`)
with every own check. Not yet run on R26 and E26: the ECO level's release
bars, DRC draws with other seeds, the views' read-back and repeated build;
release 1.2 is to be named once they are run.

Releases are named by their commit; the repository carries no tags. The
releases are listed in the following table.

| Release | Commit | Figures from | Signed off |
|---|---|---|---|
| 1.1 | `96b7303` | R24 and E24, `make signoff SIGNOFF_ARGS=--record` on a clean checkout of `c7cef1d` (`runs/r24_clean_signoff.rst`) | both levels |
| 1.0 | `c9fc6f3` | R19 and E19, the same on a clean checkout of `fe505e1` (`runs/r19_clean_signoff.rst`) | neither level (`aclk` balance missed) |

Each release builds from its own commit, since every run result is
rebuilt from committed files.

The two levels of R26 and E26 are listed in the following table.

| Level | Sign-off command | Own checks | Signed off |
|---|---|---|---|
| Frozen design (`signoff/eqm.toml`), R26 | `SIGNOFF PASS eqm: 28 passed` (`runs/excerpts/r26_signoff.txt`); release bars `SIGNOFF PASS eqm: 29 passed` (`runs/excerpts/r26_release.txt`) | scan shift, SLVT share, clock report, gate leads, floorplan, four-state pass (`runs/excerpts/r26_own_checks.txt`) | yes |
| Kit update ECO (`signoff/eqm_eco.toml`), E26 | `SIGNOFF PASS eqm_eco: 29 passed` (`runs/excerpts/e26_signoff.txt`); release bars not run | every own check passes (`runs/excerpts/e26_own_checks.txt`) | yes |

The main figures of R26 against R25 are listed in the following table;
the R26 record gives the rest.

| Figure | R25 | R26 |
|---|---|---|
| Setup WNS, `func` at SS (plan: +30 ps) | +12.4 ps | +38.4 ps |
| Hold WNS, `scan_shift` at SS / TT / FF (plan: +8 ps) | +1.3 / -1.5 / -4.9 ps | +18.6 / +15.4 / +9.6 ps |
| Hold WNS, `func` at FF | +9.4 ps | +9.6 ps |
| Worst clock gate lead over its registers (plan: 60 ps) | 47.7 ps | 47.7 ps |
| `clk` mean insertion and register spread at SS | 259.5 ps, 90.5 ps | 259.5 ps, 90.5 ps |
| `aclk` against `clk`, SS and FF (plan: 10 ps) | 5.4 ps behind, 0.5 ps behind | 5.4 ps behind, 0.5 ps behind |
| Port register skew, `clk` at SS (limit 58.1 ps) | 43.5 ps | 43.5 ps |
| Cell area, power | 7,948 um2, 52.31 mW | 7,948 um2, 52.31 mW |
| ECO: first pass, repaired and routed | +31.0 to +3.1 ps | +42.1 to +18.7 ps (flow's own) |
| ECO: setup after the swaps | +10.4 ps | +30.5 ps (flow's own) |

The targets are listed against the measured results in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue rate, sustained workload | >= 0.9 per cycle | 1.000 | R24, bench `test=workload` |
| Dequeue rate, sustained workload | >= 0.9 per cycle | 1.001 | R24, bench `test=workload` |
| Doorbell latency, uncontended | <= 6 cycles | 5 | R24, bench `test=latency` |
| First event latency, uncontended | <= 6 cycles | 5 | R24, bench `test=latency` |
| Batch interval, one queue | <= 2 cycles per event | 2.000 | R24, bench `test=batch` |
| Bench runs | all pass | 16 of 16 items | R24, sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.4% | R24, sign-off |
| Mutants, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 90% (18 of 20) | R24, sign-off |
| Cells, first synthesis | about 50,000 (at most 150,000) | 45,139 | R24 |
| Starting utilization over the L | 52% | 52.09% | R24, own floorplan check |
| Outline | 1.6:1, northeast quarter notched, at most 29,629 um2 | 217.728 x 136.080 um (29,628 um2), notch corner (108.864, 68.040) | R24, sign-off goals |
| Global route overflow | 0 | 0 | R24 |
| Detailed route markers | 0 | 0 | R24 |
| Setup WNS, extracted, SS | >= 0 ps (plan: +30 ps) | +8.8 ps (`func`), +46.8 ps (`scan_shift`) | R24, sign-off |
| Hold WNS, extracted | >= 0 ps (plan: +8 ps) | +10.1 ps (`func` and `scan_shift`, FF), +19.4 ps (`scan_shift`, SS) | R24, sign-off |
| Clock pin slew at TT, worst pin | <= 60 ps (plan: 53 ps) | 46.3 ps | R24, sign-off |
| Data slew, worst pin | <= 320 ps (plan: 276 ps) | 255.8 ps at SS | R24, sign-off |
| Port register skew at SS (`clk`, `aclk`) | <= 58.1 ps, <= 116.3 ps | 38.4 ps, 6.6 ps (at FF: 20.3 ps, 1.8 ps) | R24, sign-off and own clock report |
| Static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (ideal supplies on the ten M9 pins of each rail; estimate) | R24, sign-off |
| Power, workload | none | 49.69 mW, 39.69 mW of it in the SRAMs (estimate) | R24, sign-off |
| Clock insertion at SS, mean (`clk`, `aclk`) | <= 387.5 ps (plan 5.1) | 350.2 ps, 357.5 ps | R24, own clock report |
| Clock register spread at SS (`clk`) | <= 116.3 ps (plan 5.1) | 106.7 ps | R24, own clock report |
| `aclk` mean against `clk` mean | within 10 ps at SS and FF (plan 5.1) | 7.2 ps behind at SS, 0.1 ps ahead at FF | R24, own clock report |
| SLVT share | <= 28% of cells | 3.26% | R24, own check |
| Scan shift, 16 chains, final netlist | every chain returns its pattern | pass | R24, own check |
| DRC, LVS | clean | clean; DRC on three draws of 62 of 308 windows (default, `--seed 2`, `--seed 3`) | R24, sign-off |
| Kit update ECO: banned cells, macros and pins, kept cells in place | none left, none moved, >= 95% | 591 cells replaced, none moved, 99.99% | E24, `scripts/check_eco.py` |
| Kit update ECO: setup and hold WNS | >= 0 ps | +9.8 ps (`func`, SS), +30.6 ps (`scan_shift`, SS), +8.4 ps (FF, both modes), +8.4 ps (SS, both modes) | E24, sign-off |
| Kit update ECO: untouched endpoints against R24 under the scaled RC | within a few ps | worst setup +45.6 against +48.4 ps, hold at FF +8.5 against +8.9 ps, hold at SS +8.4 against +12.1 ps; near-critical moves -2.8 to +45.4 ps (setup, 6 endpoints), -9.1 to +6.1 ps (hold, FF) | E24, `scripts/untouched_paths.tcl` |
| Kit update ECO: clock pin slew at TT, worst pin | <= 60 ps | 50.0 ps | E24, sign-off |
| Kit update ECO: data slew, worst pin | <= 320 ps | 241.7 ps at SS, 238.3 ps at FF | E24, sign-off |
| Kit update ECO: port register skew (`clk`) | <= 58.1 ps | 40.3 ps at SS, 21.3 ps at FF | E24, sign-off and own clock report |
| Kit update ECO: static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (estimate) | E24, sign-off |
| Kit update ECO: power, workload | none | 50.03 mW (estimate) | E24, sign-off |
| Kit update ECO: `aclk` mean against `clk` mean | within 10 ps at SS and FF | 2.5 ps behind at SS, 2.7 ps ahead at FF | E24, own clock report |
| Kit update ECO: clock register spread at SS (`clk`) | <= 116.3 ps | 111.5 ps | E24, own clock report |
| Kit update ECO: DRC | clean | clean on three draws (default, `--seed 2`, `--seed 3`) | E24, sign-off |

## Build and test

The project needs the installed sign-off command `signoff`, OpenROAD, Yosys
(with `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs rumur (Debian package `rumur`), and
`make mutant-proofs` needs SymbiYosys and Z3.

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
| `make mutant-proofs` | Miter proofs of the three surviving mutants, and their failure on three caught ones |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `route-repair`, `final` | Flow stages, each saving its database under `build/eqm/` |
| `make views`, `make eco-views` | Hand-off views of the final layout and of the ECO: GDS, DEF, netlists with and without supplies, abstract LEF, SPEF, the SDC of each mode and a min and a max Liberty of each mode and corner, under `views/` of the build folder |
| `make views-read`, `make eco-views-read` | The views read back in fresh sessions, every port's arcs compared with flat timing (at most 1 ps apart) |
| `make views-repeat`, `make eco-views-repeat` | The views built twice from the final database and compared (LEF and SDC equal, Liberty within 0.5 ps) |
| `make eco` | Kit update ECO on the final database, under `build/eco/`, with its own checks |
| `make own-checks` | Scan shift, SLVT share, clock targets, clock gate leads and floorplan checks on the final layout |
| `make handoff-figures BUILD_FOLDER=... RUN=... ECO_RUN=...` | Every figure of the integration notes from a recorded run's build folder |
| `make signoff` | Every stage to GDS, the ECO, both sign-off runs and the own checks on both layouts (`SIGNOFF_ARGS=--record` records the figures) |

## Documents

- `doc/plan.rst`: architecture, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, the specification
- `doc/design_review.rst`: review findings and what covers each
- `doc/testbench.rst`, `doc/model.rst`, `doc/scan.rst`, `doc/flow.rst`
- `doc/eco.rst`: the kit update ECO
- `doc/integration.rst`: integration notes for the level above, with the figures of R24 and E24
- `runs/`: run table and records

## Open items

- The routed repair's delay cells are placed on placement estimates, and
  routing its changes still costs setup: +38.8 to +11.6 ps in R26, on a
  hold delay cell driving two loads 25 um apart. The final threshold swaps
  now aim at the plan's +30 ps and recover it without a new wire (R26:
  +38.4 ps; R26 record, section 3). One of R26's 18 swaps exchanges that
  delay cell (`HB4xp67_ASAP7_75t_R`) for a `BUFx4_ASAP7_75t_SL` of the
  same width, which the resizer counts as equivalent; LVS and DRC pass.
- The ECO's routed repair still loses about 23 ps per pass in the routing
  of its changes (E26 first pass: +42.1 to +18.7 ps, flow's own timing).
  The loss was not traced beyond the placement estimate's bias on long
  select nets (E24a record).
- The clock gates now drive their registers directly (1,756 gates for the
  RTL's 511), and every gate leads its registers by at most 47.7 ps
  against the plan's 60 ps (R25, `make check-gates`). The cost is 2.6 mW
  of clock power (R25: 52.31 mW against R24's 49.69 mW).
- Near-critical endpoints that the ECO left alone still move through the
  coupling of rerouted neighbours: by -9.1 to +6.1 ps of hold at FF, and
  the worst untouched hold endpoint at SS reads +8.4 ps against +12.1 ps
  on R24 under the same extraction (`runs/excerpts/e24_untouched.txt`).
- The sign-off mutants check passes its bars (29 of 30 and 18 of 20), and
  its three survivors have no test at the ports. The miter proofs of
  `make mutant-proofs` show that mutant 104 (cache slot 3 of bank 3 loaded
  on every push, `rtl/eqm_free_list.sv` line 120) changes no output of the
  free list, and that mutant 101 (no reset in the enable of consumer 2's
  chase load gate, `rtl/eqm_dequeue.sv` line 216) changes no output of the
  dequeue engine but consumer 2's head write level while its valid is low.
  Mutant 19 (bit 2 of the reset value of consumer 0's response metadata,
  `rtl/eqm_dequeue.sv` line 345) changes `cons_rsp_sequence` only while
  `cons_rsp_valid` is low, where the Interface leaves the payload undefined.
  Each proof covers its module alone (EQM Testbench, section 7).
- The hand-off SDC names one budget register for all three corners, so
  flat timing of a port path with it differs from sign-off by up to
  1.62 ps (E24, `rst_n` in scan_shift at SS). The min and max Liberty
  models agree with flat timing within 0.16 ps on every arc of R24 and
  E24 (`runs/excerpts/r24_views_minmax.txt`). Views are not committed;
  `make views` and `make eco-views` rebuild them.
- The port driver (BUFx4, 5 fF), the `scan_out` budget in function and the
  2.5 ns budgets of the scan_shift mode are implementation choices, because
  the specification gives none.
