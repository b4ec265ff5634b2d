# EQM: event queue manager of a 5G baseband DSP cluster

The EQM is the event hub of one DSP cluster. Twelve accelerator producer
ports post 64-bit event descriptors into 64 queues (eight priority levels for
each of eight DSP cores), held in a 1,024-entry linked-list store of four
banks on eight fakeram macros. Eight consumer ports drain the queues in
batches of one to eight events, a notification unit rings per-core doorbells
and interrupts, and an AXI4-Lite slave on a divided clock reaches thresholds,
masks and status. The block is implemented flat on ASAP7 for 860.16 MHz at
SS (0.63 V, 100 C) with 5% on-chip variation, in an L-shaped outline.

![Routed design, run R22](runs/eqm_route.png)

The picture shows run R22 after detailed routing, M2 to M7: the L, the
descriptor SRAMs along the north edge of the west arm and the link SRAMs
at the east end of the south arm, with the densest wiring over the queue
table in the south arm.

## Status

The recorded figures come from run R22, `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of commit `bf97e72` with `build/` empty, and from E22,
the kit update ECO in the same run (`runs/r22_clean_signoff.rst`). The RTL
is frozen at commit `8691377`, with the outline fixed in
`flow/floorplan.tcl`. Against R21, R22's flow runs global routing
resistance-aware, which kept the non-leaf clock nets off M2 and M3 and
fixed E21's port register skew miss (R22 record, sections 1, 2 and 5).
Commit `0c7d45d`, after the run, changes the routed repair (a data net
over the routed slew target is split before the slew repair, the fix for
E22's miss), so the flow at the head of the repository no longer rebuilds
R22's and E22's databases. Its clean run R23 (commit `c6cd25c`) failed
the frozen design's sign-off on data slew (392.6 ps at SS on the input
net of one split, which the repair read on its stale extraction; R23
record, `runs/r23_split_inputs.rst`) and was stopped before the ECO.
Commit `c7cef1d` estimates every edited net again before the repair; on
R23's routed database it passed sign-off's timing group with a worst
data slew of 255.8 ps (probe R23p, same record). No clean run of it had
ended when this was written.
CI passed in a clean clone at commit `0c7d45d` (`.ci/run` with an empty
`HOME`, 628 s); the commits after it change documents and records only.
The last named release, release 1.0, is commit `c9fc6f3` (tag
`release-1.0`), built on R19 and E19, which were not signed off. No
release has been named since, because no run has both levels signed off.

| Level | Sign-off command | Own checks | Signed off |
|---|---|---|---|
| Frozen design (`signoff/eqm.toml`), R22, recorded | `SIGNOFF PASS eqm: 28 passed`, lock compared, figures recorded (`runs/excerpts/r22_signoff.txt`); `--release`: `SIGNOFF PASS eqm: 29 passed`, record compared (`runs/excerpts/r22_release.txt`) | scan shift, SLVT share, clock report, floorplan, four-state pass (`runs/excerpts/r22_own_checks.txt`) | **yes** |
| Kit update ECO (`signoff/eqm_eco.toml`), E22, recorded | `SIGNOFF FAIL eqm_eco (not signed off): 28 passed; failed: electrical` (data slew at FF 326.2 ps against 320 ps, 9 pins of one net; `runs/excerpts/e22_signoff.txt`); `--release`: the same failure, record compared (`runs/excerpts/e22_release.txt`) | scan shift, SLVT share, clock report, floorplan, four-state pass (`runs/excerpts/e22_own_checks.txt`) | **no** |

The frozen design R22 is **signed off** from a clean recorded run: the
sign-off command passes with the lock compared, its release bars pass
with the recorded figures compared, the DRC passes on three draws
(`runs/excerpts/r22_drc_draws.txt`), and every own check passes. The kit
update ECO E22 is **not signed off**: sign-off's data slew check fails at
FF on the `A2` inputs of 9 gates on one net of 64 loads, which R22's
routed repair gave one `BUFx16f` over 137 um of mostly M2 and M3 wire,
judged on a placement estimate of 111 ps where the routed net reads
309.6 ps in R22 and 326.2 ps under the kit update (R22 record, section 6).
Every other sign-off check and every own check of E22 passes, among them
the port register skew (21.2 ps at FF) that E21 failed and the register
spread (111.7 ps) that E20 failed. Each figure names its run, and
`runs/runs.rst` gives the commit of each run.

The targets are listed against the measured results in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Enqueue rate, sustained workload | >= 0.9 per cycle | 1.000 | R22, bench `test=workload` |
| Dequeue rate, sustained workload | >= 0.9 per cycle | 1.001 | R22, bench `test=workload` |
| Doorbell latency, uncontended | <= 6 cycles | 5 | R22, bench `test=latency` |
| First event latency, uncontended | <= 6 cycles | 5 | R22, bench `test=latency` |
| Batch interval, one queue | <= 2 cycles per event | 2.000 | R22, bench `test=batch` |
| Bench runs | all pass | 16 of 16 items | R22, sign-off |
| Coverage, lines and branches | >= 90% | 100%, 99.4% | R22, sign-off |
| Mutants, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 90% (18 of 20) | R22, sign-off |
| Cells, first synthesis | about 50,000 (at most 150,000) | 45,139 | R22 |
| Starting utilization over the L | 52% | 52.09% | R22, own floorplan check |
| Outline | 1.6:1, northeast quarter notched, at most 29,629 um2 | 217.728 x 136.080 um (29,628 um2), notch corner (108.864, 68.040) | R22, sign-off goals |
| Global route overflow | 0 | 0 | R22 |
| Detailed route markers | 0 | 0 after six passes | R22 |
| Setup WNS, extracted, SS | >= 0 ps (plan: +30 ps) | +24.7 ps (`func`), +46.7 ps (`scan_shift`) | R22, sign-off |
| Hold WNS, extracted | >= 0 ps (plan: +8 ps) | +10.1 ps (`func` and `scan_shift`, FF), +19.1 ps (`scan_shift`, SS) | R22, sign-off |
| Clock pin slew at TT, worst pin | <= 60 ps (plan: 53 ps) | 46.5 ps | R22, sign-off |
| Data slew, worst pin | <= 320 ps | 309.6 ps at FF | R22, sign-off |
| Port register skew at SS (`clk`, `aclk`) | <= 58.1 ps, <= 116.3 ps | 38.3 ps, 6.6 ps (at FF: 20.3 ps, 1.7 ps) | R22, sign-off |
| Static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (ideal supplies on the ten M9 pins of each rail; estimate) | R22, sign-off |
| Power, workload | none | 49.69 mW, 39.69 mW of it in the SRAMs (estimate) | R22, sign-off |
| Clock insertion at SS, mean (`clk`, `aclk`) | <= 387.5 ps (plan 5.1) | 350.3 ps, 357.5 ps | R22, own clock report |
| Clock register spread at SS (`clk`) | <= 116.3 ps (plan 5.1) | 106.6 ps | R22, own clock report |
| `aclk` mean against `clk` mean | within 10 ps at SS and FF (plan 5.1) | 7.2 ps behind at SS, 0.1 ps ahead at FF | R22, own clock report |
| SLVT share | <= 28% of cells | 3.26% | R22, own check |
| Scan shift, 16 chains, final netlist | every chain returns its pattern | pass | R22, own check |
| DRC, LVS | clean | clean; DRC on three draws of 62 of 308 windows (default, `--seed 2`, `--seed 3`) | R22, sign-off |
| Kit update ECO: banned cells, macros and pins, kept cells in place | none left, none moved, >= 95% | 591 cells replaced, none moved, 99.96% | E22, `scripts/check_eco.py` |
| Kit update ECO: setup and hold WNS | >= 0 ps | +7.1 ps (`func`, SS), +8.0 ps (FF, both modes), +9.3 ps (`scan_shift`, SS) | E22, sign-off |
| Kit update ECO: untouched endpoints against R22 under the scaled RC | within a few ps | worst setup +45.7 against +48.2 ps, hold at FF +8.0 against +9.2 ps, hold at SS +9.3 against +11.8 ps; near-critical moves -2.5 to +20.0 ps (setup, 2 endpoints), -8.9 to +6.1 ps (hold, FF) | E22, `scripts/untouched_paths.tcl` |
| Kit update ECO: clock pin slew at TT, worst pin | <= 60 ps | 50.2 ps | E22, sign-off |
| Kit update ECO: data slew, worst pin | <= 320 ps | FAIL: 326.2 ps at FF (9 pins of `net9726`); 310.8 ps at SS | E22, sign-off |
| Kit update ECO: port register skew (`clk`) | <= 58.1 ps | 40.1 ps at SS, 21.2 ps at FF | E22, sign-off |
| Kit update ECO: static IR drop, worst per rail | <= 3% | VDD 1.63%, VSS 2.07% (estimate) | E22, sign-off |
| Kit update ECO: `aclk` mean against `clk` mean | within 10 ps at SS and FF | 2.4 ps behind at SS, 2.7 ps ahead at FF | E22, own clock report |
| Kit update ECO: clock register spread at SS (`clk`) | <= 116.3 ps | 111.7 ps | E22, own clock report |
| Kit update ECO: DRC | clean | clean on three draws (default, `--seed 2`, `--seed 3`) | E22, sign-off |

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
- `doc/integration.rst`: integration notes for the level above, with the figures of R22 and E22
- `runs/`: run table and records

## Open items

- E22 fails sign-off's data slew at FF (326.2 ps against 320 ps) on one
  net of 64 loads that R22's routed repair drives from one `BUFx16f`. The
  repair judges the nets that it makes on the placement estimate (111 ps
  at that pin), and the routed net, mostly on M2 and M3, reads 309.6 ps in
  R22, over the 276 ps that the plan leaves for the kit update's 16%
  growth. The fix at head (`0c7d45d`) splits a buffer-driven net whose
  routed slew is over 276 ps by location before the slew repair; on one
  probe of the ECO's first pass it split this net alone, and its loads
  read 90.6 and 43.9 ps at worst once routed (R22 record, section 7). A
  clean `make signoff` of the head, about five hours, has not been run, so
  neither level is signed off at the flow of the head. This is the first
  miss of this cause.
- The ECO's two routing passes lose most of their repair's setup (E22:
  +42.5 to -27.6 ps on 2,873 nets, then +42.1 to -32.3 ps on 108 nets);
  the threshold swaps then give +7.1 ps (R22 record, section 5).
- The plan's setup margin after routing (section 7.5) is missed: +24.7 ps
  against +30 ps in R22 (R21: +28.0 ps, R20: +12.6 ps). The routed repair
  reached +43.1 ps, and routing its 298 nets took 18.4 ps of it.
  The worst paths run from `enq_queue[0]` to the queue table's head clock
  gate enables. A clock gate of ten registers is clocked about 128 ps ahead
  of them, because the tree builder gives its gated net a root buffer and
  a leaf level of its own (`scripts/gate_lead.tcl`,
  `runs/excerpts/r20_gate_lead.txt`, R20). The flow carries that lead by
  margin and has not tried to reduce it. The hold margin (+8 ps) is met
  (+10.1 ps).
- R22's worst data slew, 309.6 ps at FF against 320 ps, is on one
  `BUFx16f`'s select net of 137 um to 64 inputs of consumer 4's beat
  descriptor logic, 10.4 ps under the limit that the kit update's wire
  capacitance then loads (R22 record, section 4).
- The detailed router stops on pins without access point (`DRT-1231`) and
  the bounded loop clears them (`doorbell_valid[6]`, SE, in R21 and both
  passes of E21; `u_dequeue.g_consumer[7].second_meta[20]`, SE, in E17 to
  E21; R22's frozen routing had none). The cause was found on R21's
  databases: the first routing stores the pin's own net as two pieces
  that end without extension on a clip line of the router's first pass
  inside the pin, and the incremental routing's clip beside it keeps no
  access point of that pin. Unrouting only that net cleared it on a
  cropped copy. `scripts/split_wire_pins.py` lists such wires (17 in R21's
  repair database). The flow does not yet unroute them ahead of the
  routing of changes (R22 record, section 3).
- Near-critical endpoints that the ECO left alone still move by up to 8 ps
  of hold through the coupling of rerouted neighbours, and the worst
  untouched hold endpoint at SS read 8.2 ps less than in R20 (E20 record,
  section 3). Both of E20's routing passes lost most of the repair's setup
  (+41.1 to -25.5 ps, then +42.6 to +6.6 ps).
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
- The Liberty gives each output one clock-to-output value, so hold at the
  level above on paths from the block's outputs is optimistic by up to
  16.2 ps at FF (R22, `runs/excerpts/r22_views_read.txt`), and only the
  `func` mode has a Liberty. Views are not committed; `make views` and
  `make eco-views` rebuild them.
- The port driver (BUFx4, 5 fF), the `scan_out` budget in function and the
  2.5 ns budgets of the scan_shift mode are implementation choices, because
  the specification gives none.
