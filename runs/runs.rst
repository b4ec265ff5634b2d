.. ----------------------------------------------------------------------------
.. runs.rst : table of the implementation runs of eqm
.. ----------------------------------------------------------------------------

========
EQM runs
========

Each run of the flow on the full design is listed in the following table.
Setup figures are at SS and hold figures at FF, both with 5% derates and the
locked uncertainty. A dash marks a figure that the stage does not give.
The timing figures of R09 to R13, E13, E15 and E16 are those of the whole
sign-off run (setup at SS in ``func``, hold at SS in ``scan_shift`` for R09 to
R11, and the worst hold of every mode and corner from R12 on). E13 is the
kit update ECO on R13, signed off with ``signoff/eqm_eco.toml``; E14's
figures are the flow's own, on its extraction with the scaled rules.

====  =======  ===================  =========  =========  =========  ========  ======  =========  ======================================
Run   Commit   Stage reached        Setup WNS  Setup TNS  Hold WNS   Overflow  DRC     Cell area  Note
====  =======  ===================  =========  =========  =========  ========  ======  =========  ======================================
R01   fa918fd  synthesis            --         --         --         --        --      6,243 um2  45,139 cells, ``LEVELS`` = 8 kept
R02   1808b50  placement            +48.1 ps   0 ps       --         0         --      7,206 um2  ideal clocks, 52.09% at the start
R03a  fa918fd  clock tree, stopped  --         --         -319.8 ps  --        --      --         SRAMs on a wide net, aclk 187 ps early
R03b  772402a  clock tree           -9.3 ps    -37.4 ps   -2.4 ps    --        --      8,531 um2  9,376 hold buffers, 59.38% over the L
R04   8691377  detailed route       +1.7 ps    0 ps       --         0         34,844  --         global-route timing, ended in pass 2
R05a  1cfd168  global route         -212.6 ps  --         --         0         --      8,154 um2  M2 0.50, M3 0.45; repair stalled
R05   1cfd168  detailed route       -67.9 ps   -3195 ps   -41.3 ps   0         22,338  8,154 um2  no repair at global route; stopped at
                                                                                                  80% of pass 1, as R04
R06   1cfd168  global route         +1.1 ps    --         +10.0 ps   0         --      --         0.25 on every layer, repair finished
R07   34596f2  detailed route       -0.8 ps    -1.1 ps    -24.8 ps   3 cells   40,201  8,499 um2  ``scan_en`` buffer tree; stopped after
                                                                                                  pass 1
R08   67185cf  global route         +0.8 ps    0 ps       +1.7 ps    0         --      8,311 um2  SRAMs hung after the build, 5,034 hold
                                                                                                  buffers at the tree
R09   d8aad65  sign-off             -30.4 ps   --         -56.1 ps   0         1,133   8,190 um2  padding and delay cells, 1,225 hold
                                                                                                  cells; four passes on 14 threads
R10   0c20220  sign-off             -10.8 ps   --         -31.9 ps   0         0       7,921 um2  gated clock buffers sized by span,
                                                                                                  561 hold cells; routed clean in six
                                                                                                  passes, 30 min on 14 threads
R11   60cdfe5  sign-off             -19.9 ps   --         -32.1 ps   0         0       --         R10 repaired on extracted parasitics
                                                                                                  and routed again; not kept
R12   cdc7407  sign-off             +6.8 ps    0 ps       +1.8 ps    0         0       7,832 um2  R10 with leaf splits, repair on the
                                                                                                  extracted wires, routed again, nine
                                                                                                  threshold swaps; slack, clocks pass,
                                                                                                  slew over on 31 to 51 pins
R13   a8e162d  sign-off             +5.5 ps    0 ps       +0.4 ps    0         0       7,858 um2  R12 with a 25% slew margin and the
                                                                                                  chain inputs repaired; 12 pins over
                                                                                                  320 ps at FF, by 4.4 ps at most
E13   a8e162d  sign-off (ECO)       +6.9 ps    --         -2.4 ps    0         0       --         kit update on R13: 591 cells
                                                                                                  replaced, 99.99% of kept cells in
                                                                                                  place; hold and slew miss
E14   876b393  final (ECO)          +5.3 ps    0 ps       -41.2 ps   0         0       --         E13 with 40% slew and 15 ps hold
                                                                                                  margins: 729 slew buffers; not kept,
                                                                                                  not signed off
R14   fc0aa9d  sign-off, partial    +28.1 ps   0 ps       +3.2 ps    0         0       8,068 um2  planned scan_en tree, leaves sized
                                                                                                  and split, stage margins; data slew
                                                                                                  passes; tree buffers on no supply,
                                                                                                  SRAM clock pins up to 128 ps at TT
R15   df4bb0d  detailed route       +32.8 ps   --         +5.3 ps    0         --      --         SRAM buffer beside the pin again;
                                                                                                  route killed by the memory limit
R16   3ce7440  route repair         +30.1 ps   0 ps       +2.5 ps    0         0       --         R15 with the tree's supplies and
                                                                                                  shift setup repair; 411 nets routed
                                                                                                  again; not finished
R17   1e7de71  sign-off (clean)     +29.9 ps   0 ps       +5.1 ps    0         0       8,017 um2  make signoff on a clean checkout:
                                                                                                  SIGNOFF PASS; own clock check fails
                                                                                                  (SRAM tap 142 ps ahead, aclk 11.7 ps)
E17   1e7de71  sign-off (ECO)       +11.1 ps   0 ps       +6.0 ps    0         0       8,058 um2  kit update on R17 in the same run,
                                                                                                  two repair passes: SIGNOFF PASS;
                                                                                                  own clock check fails as on R17
R18   81163cb  global route         -21.8 ps   -21.8 ps   -1.9 ps    0         --      8,120 um2  preview of the changed tree stage on
                                                                                                  a clean clone; one gate enable, not
                                                                                                  routed (R17 record, section 6)
R19   fe505e1  sign-off (clean)     +19.8 ps   0 ps       +8.9 ps    0         0       8,049 um2  make signoff on a clean checkout,
                                                                                                  flow of 81163cb: SIGNOFF PASS; own
                                                                                                  clock check fails (aclk 11.2 ps at
                                                                                                  FF); setup margin missed
E19   fe505e1  sign-off (ECO)       +11.2 ps   0 ps       +8.3 ps    0         0       8,095 um2  kit update on R19 in the same run,
                                                                                                  two repair passes: SIGNOFF PASS;
                                                                                                  own clock check fails (aclk 12.3 ps
                                                                                                  at SS, 13.5 ps at FF)
R20a  04485c5  detailed route       --         --         --         0         --      --         stopped: its tree stage's aclk means
                                                                                                  took one register each (a preview
                                                                                                  read aclk 22.7 ps behind at SS)
R20   36bfade  sign-off (clean)     +12.6 ps   0 ps       +9.4 ps    0         0       8,045 um2  make signoff on a clean checkout,
                                                                                                  aclk balance on predicted routed
                                                                                                  and updated gaps: SIGNOFF PASS;
                                                                                                  own checks pass (aclk 6.7 ps behind
                                                                                                  at SS, 1.6 ps ahead at FF); setup
                                                                                                  margin missed
E20   36bfade  sign-off (ECO)       +6.6 ps    0 ps       +8.3 ps    0         0       8,090 um2  kit update on R20 in the same run,
                                                                                                  two repair passes: SIGNOFF PASS;
                                                                                                  aclk balance passes, clk register
                                                                                                  spread 117.6 ps at SS fails
R21   cad5cd5  sign-off (hand)      +28.0 ps   0 ps       +8.6 ps    0         0       8,054 um2  cloned gated roots; begun as a clean
                                                                                                  make signoff at d5eac8f, stopped in
                                                                                                  the routed repair (GRT-0703), taken
                                                                                                  on from it at cad5cd5: SIGNOFF PASS,
                                                                                                  own checks pass (spread 99.2 ps);
                                                                                                  not recorded
E21   cad5cd5  ECO sign-off (hand)  +5.8 ps    0 ps       +7.3 ps    0         0       8,099 um2  kit update on R21: SIGNOFF FAIL,
                                                                                                  port skew 61.6 ps at FF (consumer 7,
                                                                                                  branch on M2 and M3); spread 106.5 ps
                                                                                                  passes; not recorded
R21g  b618c5f  global route         +34.6 ps   0 ps       +0.1 ps    0         --      8,115 um2  R21's tree database through the
                                                                                                  resistance-aware global-route stage;
                                                                                                  non-leaf clock M2/M3 runs 295.8 to
                                                                                                  147.1 um; not routed
R22   bf97e72  sign-off (clean)     +24.7 ps   0 ps       +10.1 ps   0         0       8,044 um2  make signoff --record on a clean
                                                                                                  checkout: SIGNOFF PASS, own checks
                                                                                                  pass; port skew 20.3 ps at FF,
                                                                                                  clock pin slew 46.5 ps at TT
E22   bf97e72  ECO sign-off, clean  +7.1 ps    0 ps       +8.0 ps    0         0       8,092 um2  kit update on R22 in the same run:
                                                                                                  SIGNOFF FAIL, data slew 326.2 ps at
                                                                                                  FF on one 64-load net; port skew
                                                                                                  21.2 ps at FF and every own check
                                                                                                  pass
E22s  0c7d45d  ECO first pass       -21.4 ps   -189 ps    +8.0 ps    --        0       --         E22's first pass with the data net
                                                                                                  split: net9726 325.1 to 90.6 ps;
                                                                                                  probe, no second pass or sign-off
R23   c6cd25c  sign-off (clean)     +11.8 ps   0 ps       +10.1 ps   0         0       8,043 um2  make signoff --record, clean: SIGNOFF
                                                                                                  FAIL, data slew 392.6 ps at SS on the
                                                                                                  input net of a split; stopped before
                                                                                                  the ECO
R23p  c7cef1d  sign-off timing      +8.8 ps    0 ps       +10.1 ps   --        0       --         R23's routed database with edited
                                                                                                  nets estimated again: timing group
                                                                                                  passes, worst slew 255.8 ps; probe
R24   c7cef1d  sign-off (clean)     +8.8 ps    0 ps       +10.1 ps   0         0       8,043 um2  make signoff --record, clean: SIGNOFF
                                                                                                  PASS, every own check passes; worst
                                                                                                  data slew 255.8 ps; setup misses the
                                                                                                  plan's +30 ps
E24   c7cef1d  ECO sign-off, clean  +9.8 ps    0 ps       +8.4 ps    0         0       8,089 um2  kit update on R24 in the same run:
                                                                                                  SIGNOFF PASS, every own check passes;
                                                                                                  worst data slew 241.7 ps
E24a  c7cef1d  ECO first pass       -39.1 ps   -843 ps    +8.0 ps    --        --      --         read-only: E24's repair view (+39.1
                                                                                                  ps) against its routes; the changed
                                                                                                  nets went to M2 to M4; probe
E24b  8530589  ECO global route     --         --         --         0         --      --         read-only: E24's changes routed
                                                                                                  globally with every changed net a
                                                                                                  candidate, 682 nets lifted; probe
R24p  7ea2ec3  routing of changes   +25.2 ps   0 ps       +10.1 ps   --        0       --         R24's routed repair again with the
                                                                                                  split beside its driver: net4231 back
                                                                                                  to 101.5 um, still on M2 to M4; probe
R25a  8f1d499  final (flow)         +42.0 ps   0 ps       +10.0 ps   0         0       8,046 um2  R24's placement, gates at their
                                                                                                  registers and upper-layer candidates:
                                                                                                  worst gate lead 47.8 ps, routing of
                                                                                                  changes -0.1 ps; probe
R25   7659a11  sign-off (clean)     +12.4 ps   0 ps       -4.9 ps    0         0       7,948 um2  make signoff --record, clean: SIGNOFF
                                                                                                  FAIL on scan_shift hold from scan_in[11]
                                                                                                  (TT, FF); every own check passes
E25   7659a11  ECO sign-off, clean  +9.3 ps    0 ps       -2.6 ps    0         0       7,987 um2  kit update on R25 in the same run:
                                                                                                  SIGNOFF FAIL on the same scan_shift
                                                                                                  hold path (FF); own checks pass
R25b  2f638ee  sign-off slack       +12.4 ps   0 ps       +9.6 ps    --        0       --         R25's routed database, shift mode
                                                                                                  repaired with scan_en held: slack
                                                                                                  group passes; probe
R26m  4e68aa7  final (flow)         +38.4 ps   0 ps       +9.6 ps    0         0       --         R26's final stage again with swaps
                                                                                                  aimed at 30 ps: 18 swaps from +11.6 ps;
                                                                                                  probe
R26   4e68aa7  sign-off (clean)     +38.4 ps   0 ps       +9.6 ps    0         0       7,948 um2  clean clone, flow to 6_1_fill at
                                                                                                  1e94f58, final stage on at 4e68aa7:
                                                                                                  SIGNOFF PASS, release bars pass
E15   e14af8c  sign-off (ECO)       +6.1 ps    --         -0.7 ps    0         0       7,914 um2  E13 with only the 3,026 changed nets
                                                                                                  routed, in 17 min; hold at FF met,
                                                                                                  shift hold, one clock pin and slew
                                                                                                  miss
E16   cb82185  sign-off (ECO)       +6.1 ps    --         -4.6 ps    0         0       7,914 um2  E15 with the leaf split by two-means;
                                                                                                  two routing rounds (DRT-1231 on an
                                                                                                  untouched D pin); clock pins pass,
                                                                                                  shift hold and slew miss
====  =======  ===================  =========  =========  =========  ========  ======  =========  ======================================

R01 to R04 have records of their own in this folder, R05 to R07 share
``r05_chains_and_routing.rst``, R09 and R10 share
``r09_padding_and_markers.rst``, R12 and R13 share
``r12_repair_after_routing.rst``, E13 and E14 share ``eco13_kit_update.rst``,
E15 and E16 share ``eco15_incremental_route.rst``, R14 to R16 share
``r14_planned_trees.rst``, R17 has ``r17_clean_signoff.rst`` and E17 ``e17_clean_eco.rst``, R19 has
``r19_clean_signoff.rst`` and E19 ``e19_clean_eco.rst``, R20 and R20a share ``r20_clean_signoff.rst``,
and E20 has ``e20_clean_eco.rst``. R21 and E21 share ``r21_gated_roots.rst``, R21g, R22, E22 and E22s share ``r22_clean_signoff.rst``, R23 and R23p share ``r23_split_inputs.rst``, R24 and E24 share ``r24_clean_signoff.rst``, E24a and E24b share ``e24a_layer_assignment.rst``, R24p and R25a share ``r25a_gates_at_registers.rst``, R25, R25b and E25 share ``r25_clean_signoff.rst``, and R26, R26m and E26 share ``r26_clean_signoff.rst``. The hand-off views of R13 to E24 and their read-back have a record of their own, ``views_handoff.rst``. The figures of R14 and R16 are the flow's own after
routing the repair's changes, and those of R15 are at global route. The DRC figures are the router's own counts:
R04 and R07 after their first pass, R05 at 80% of its first pass. Setup and hold of
R05 to R07 are on the global routes. R05a to R06 were run on the flow of
commit 1cfd168 with the global-route settings that their notes give.
