# Piopio-DTC: 50G-PON ONU downstream TC deframer

`dtc` is the downstream TC deframer of a 50G-PON ONU. It takes the corrected,
descrambled frame from the LDPC decoder as one 256-bit word per cycle, locks
to the FS frame, turns the BWmap into grants for the upstream burst
controller, queues PLOAM messages for software, delineates and filters XGEM
frames, reassembles fragmented SDUs and sends the still-encrypted payload out
on a 256-bit AXI4-Stream. It is one flat block in ASAP7 at 1.0 GHz, with
SystemVerilog RTL, ORFS synthesis and the project's own Tcl stages after it.

![routed layout, fifth pass](runs/dtc-routed-fifth.png)

**Status: not signed off.** The second pass ran `make signoff` from a clean
clone and took the frozen RTL to a GDS: global routing without overflow,
detailed routing without violation, and the whole sign-off run in every mode.
Its verdict is SIGNOFF FAIL with 20 checks passed, among them placement,
grid, macros, routing, DRC, LVS, parasitics, corners, SDC, size, structure,
equivalence, bench, coverage and mutants. Power and IR failed only on their
stale pending rows. Setup misses by 386 ps and hold by 134 ps, 757 pins break
the slew limit, the clock check finds port skew of 69 ps and clock slew of
343 ps, and the rtl, crossings and gatesim checks each have one open item
with a known cause (`signoff/pending`). Run records: `runs/signoff-second.rst`,
`runs/clock-tree-balance.rst` and the earlier ones in `runs/index.rst`.
Since that pass, the main line has register stages on the long core_clk
paths, the fix of review row P1 in the reassembly, an own core_clk trunk
with gate copies as leaves, hold repair after global routing and a repair
stage on the routed database. The third pass took the register-stage RTL
(before P1 and the new tree) through detailed routing without violation;
sign-off's timing of that routed database read setup -77.2 ps and hold
-85.2 ps (FF), and the flow's own extraction agreed within 2 ps on setup
(`runs/route-third.rst`). The fourth pass took the current RTL, with the P1
fix and the new tree, through detailed routing without violation (commit
28fdb3b, `runs/route-fourth.rst`): mean core_clk arrival 389.0 ps at SS,
1,377 hold buffers at the tree, and sign-off's timing of the routed database
before its repair stage read setup -47.6 ps at SS and hold -39.4 ps at FF.
The fifth pass (commit 2c1f4d4, with the hold mux on the BWmap staging read
select and split tap nets, `runs/route-fifth.rst`) routed without violation
in 30 minutes. Its tree needed 49 hold buffers, and sign-off's timing of the
routed database before its repair stage read hold -8.5 ps at FF, 183 slew
misses at SS and clock slew 61.5 ps at TT on 2 pins, with port skew met.
Setup is worse at -74.8 ps (`axis_tready` to the egress slice). The routed
repair stage with its narrowed neighbour rule then ran to its end, after a
script fault (ODB-0269) was fixed: its incremental route kept the other wires
and ended with 0 violations in 17 minutes, and the flow's extraction read
setup -56.8 ps and hold +0.3 ps after it. Sign-off has not been run on the
repaired database, and no whole sign-off run has been made of the current
main line.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| clock | core_clk 1.0 GHz, apb_clk 100 MHz | met at placement with ideal clocks; after routing, func setup -386.4 ps at SS | `runs/signoff-second.rst` |
| setup and hold in every mode | met at SS and FF with OCV | not met: setup -386.4 ps (SS), hold -110.6 ps (SS) and -133.7 ps (FF), the same in shift and capture; third pass (register stages, 3805b95), routed, before its routed repair, sign-off's timing: func setup -77.2 ps at SS, hold -16.9 ps at SS and -85.2 ps at FF; fourth pass (28fdb3b, new tree), routed, before its routed repair: func and capture setup -47.6 ps at SS, hold +24.3 ps at SS and -39.4 ps at FF, shift setup +160.8 ps at SS; fifth pass (2c1f4d4, split tap nets), routed, before its routed repair: func and capture setup -74.8 ps at SS, hold -8.5 ps at FF | `runs/signoff-second.rst`, `runs/route-third.rst`, `runs/route-fourth.rst`, `runs/route-fifth.rst` |
| slew, capacitance | within Liberty limits | not met: 757 pins over 0.32 ns at SS, one pin over its capacitance; third pass before its routed repair: 148 pins over the slew limit, every output port driven by a BUFx2 (limit 92.2 fF, load 5 fF); fourth pass before its routed repair, sign-off at SS: 392 pins over the slew limit (scan enables, clock pins of gate copies at 0.40 ns, gate enables); fifth pass, same run: 183 pins at SS, worst 0.41 ns | `runs/signoff-second.rst`, `runs/route-third.rst`, `runs/route-fourth.rst`, `runs/route-fifth.rst` |
| line rate on the workload | at least 42 Gb/s | 42.05 Gb/s | bench `test=workload` |
| allocation structure to grant | at most 9 cycles | 6 cycles (18 with 16 grants waiting) | bench `test=grants` |
| header-position recurrence | 1 cycle | 1 cycle | bench `test=headers` |
| starting utilization | 54% | 54.0% at the floorplan of the frozen RTL | `make check-floorplan` |
| SLVT share | at most 25% of cells | 8.7% of 124,877 cells on the routed second pass | `scripts/check_vt_share.tcl`, `runs/signoff-second.rst` |
| port registers | within 30 ps of the mean arrival (sign-off limit 50) | second pass: 10 of 986 core_clk port registers over 30 at SS (worst +68.8 ps, egress), 7 over 50; fifth pass before its routed repair: sign-off's port skew met at every corner (own 30 ps check not run) | `make check-clock-tree`, `runs/signoff-second.rst`, `runs/route-fifth.rst` |
| scan | 16 chains, no chain mixes clocks | 16 chains, 20,728 flops, shifted through on the final netlist | `scripts/check_scan.sh`, `runs/signoff-second.rst` |
| static IR drop | at most 2% per rail | met, sign-off `ir` passes its items | `runs/signoff-second.rst` |
| power | the locked macro powers with the workload's activity | 96.885 mW | `runs/signoff.csv` |
| DRC, LVS | clean | clean | `runs/signoff-second.rst` |
| cells | about 50,000 (limit 100,000) | 105,616 at synthesis of the frozen RTL, 136,163 instances after its tree and hold buffers; 108,242 at synthesis of 3805b95, by unit in the specification's Size section; 108,130 at synthesis of 28fdb3b; 107,674 at synthesis of 2c1f4d4 | `runs/signoff-second.rst`, `make size-table` |

Every figure that involves an SRAM rests on the abstract fakeram views with a
typical-only timing model and is an estimate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`) beside
the flow through scan stitching after global placement and the floorplan and
chain check, then `signoff run --early` on that database beside the scan
shift check. A run of `.ci/run` from a clean clone of commit 7404cb2 with an
empty HOME passed (`ci: 4 passed, 0 failed`) in 43 minutes (2589 s), of
which the flow took 38, on a machine with a load average of 16 to 24 from
other runs (`runs/ci-time.rst`). That is over the 20 aimed at, because
synthesis, the grid stage and global placement of the full block take most
of the time. The CI run on commit 28fdb3b passed in 1,423 s (24 minutes).

Tools needed: the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog and Python 3. `make model` also needs the
Debian package `rumur`, `make eco-patch` needs `z3`, and the picture targets need `xvfb`.

| target | what it does |
|---|---|
| `make ci` | the test command |
| `make bench` | sign-off of the RTL bench alone |
| `make function` | bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | flow stages into `build/dtc/` |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global and detailed routing with row fill, and the GDS |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks with their bad inputs, the hand-off views, then the ECO from the frozen database with its own sign-off run, own checks and views (`scripts/signoff.sh`) |
| `make check-clock-tree` | skew and insertion delay per clock, the macros' lead and the port registers against their 30 ps |
| `make check-floorplan`, `make check-vt` | floorplan, pin, chain and SLVT targets on the placed database |
| `make eco-check`, `make eco-edit` | the frozen netlist with the patch compared with the patched synthesis (`eco-check-fault` is its bad input), and the patch step up to legalization |
| `make eco-synth`, `make eco-patch` | the patched RTL synthesized, its netlist compared with the frozen one, and the changed cones taken into a copy of the frozen database (`build/eco/dtc/eco_1_patch.odb`) |
| `make eco-route`, `make eco-gds` | repair on the global route, incremental detailed routing, repair on the extracted wires, fill, and the ECO's GDS |
| `make placed-image`, `make routed-image` | the layout pictures in `runs/` (need `xvfb`) |
| `make model` | the Murphi models of the context protocol |
| `make size-table` | cells, flops and area per unit of the synthesized database, for the specification's size table |
| `make -j2 views` | the hand-off views in `build/views/dtc/` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode) from the database and GDS as they stand, each read back, two single-threaded sessions at a time; `doc/integration.rst` |
| `scripts/check_reset_x.sh` | four-state reset simulation |
| `scripts/check_scan.sh DB` | scan shift through every chain of a database |

Each own check has a bad-input case: `make check-floorplan-fault`,
`make check-vt-fault`, `make check-clock-tree-fault`, `make -j2 views-fault`,
`tests/scan/break_chain.tcl` and the records in `runs/`.
`build/` holds every generated file and is not committed.

## RTL freeze

The RTL is frozen at commit 432f168, the RTL of the registered gate enables,
which the second pass took through `make signoff` from a clean clone. From
then on every RTL change names in its commit the report, review finding or
failing test that calls for it. At 54% starting utilization the frozen RTL
gives the outline below (`build/flow/reports/floorplan.txt` of that pass).
The floorplan keeps this outline for later RTL changes. The register stages
that followed the second pass, each with the report line in its commit, give
54.6% starting utilization in it (`runs/timing-pipeline.rst`).

| item | value |
|---|---|
| die | 417.744 x 214.920 um |
| core | 409.104 x 206.280 um at (4.320, 4.320) |
| standard-cell area after synthesis | 14,006.8 um2 |
| macro area (20 macros) | 31,557.0 um2 |

## Pending sign-off items

Each miss stands in `signoff/pending` with its figure and cause, from the
latest routed run that measured it.

| row | check | figure |
|---|---|---|
| `dtc:slack:*` | slack | fifth pass before its routed repair: setup -74.8 ps at SS (func and capture, 515 endpoints); hold -8.5 ps at FF (every mode, 51 endpoints) |
| `dtc:electrical:*` | electrical | fifth pass before its routed repair: 183 pins over the 0.32 ns slew limit at SS |
| `dtc:clocks:*` | clocks | fifth pass before its routed repair: clock slew 61.5 ps against 60 at TT (2 pins); port skew met |
| `dtc:rtl` | rtl | 36 registers differ and 4,050 are unmatched on the second pass; the new synthesis passes `--only rtl` |

The second pass also failed `gatesim` (4 of 24, testbench defects since fixed)
and `crossings` (1 of 10, an entry since corrected), and `power` and `ir` on
rows that matched nothing. Those rows are gone, each after a run that passed
every item.

## Open items

- Setup: the fourth pass (commit 28fdb3b, `runs/route-fourth.rst`) read
  -47.6 ps at SS in sign-off's timing of the routed database before its
  repair stage, from `axis_tready` to the egress slice's output data. The
  input budget counts from the mean register arrival, while the check takes
  the capture clock early and derated, about 64 ps before that mean after the
  tree, and the ready signal then fans out to 512 registers. The routed
  repair stage lifts the clock of such port capture registers within the
  port skew limit before its setup repair, but the same registers drive the
  AXI-Stream outputs, whose setup already misses by 11.2 ps at SS
  (`axis_tuser[30]`), so the lift trades one port against the other; a
  shorter ready fan-out is the lasting fix. The placement estimate agrees
  with extraction within 5.3 ps at the median of the worst 600 endpoints,
  while the global-route estimate reads setup about 50 ps worse, so the
  repairs at global routing overshoot (`runs/estimate-correlation.rst`).
- Hold: the new tree needed 1,377 hold buffers at the tree and 2,033 after
  global routing, against 8,911 in the third pass. Sign-off read hold
  -39.4 ps at FF on the routed fourth pass, at the enable of a BWmap staging
  clock gate copy behind a long tap net. The routed repair stage
  (`flow/route_extract.tcl`, `flow/route_repair.tcl`) now extracts in a
  session of its own: every earlier run that extracted in the routing session
  broke the kept wires (1.5 million violations at 20% of the first
  iteration), and on the fourth pass the new order routed with 3,505 at 30%
  (`runs/route-repair-trials.rst`). That run then stopped with DRT-1231 on a
  kept scan enable net. The fix (nets of neighbouring cells and a retry) was
  started again at the end of this session, but its neighbour rule took
  110,916 nets (102,467 of them beside 4,257 cells counted as new or resized, far more
  than the repairs report) and
  removed 106,698 wires, so that run routes almost everything again and has
  no result yet; the rule must be narrowed to cells that abut a changed one. Its hold repair found
  3,450 endpoints within its 15 ps margin and inserted only 109 buffers,
  because most fixes would cost setup.
- Clock tree: the tree stage builds its own core_clk trunk along the
  corridor with a tap per register region and a copy of each clock gate per
  group of at most 28 registers (`runs/clock-tree-trunk.rst`). On the fourth
  pass the mean register arrival is 389.0 ps at SS (505.9 ps with the
  builder's tree, `runs/clock-tree-levels.rst`). Some tap nets are too long:
  the clock pins of the BWmap staging gate copies see 0.40 ns of slew at SS
  against the 0.32 ns limit, which also gives the worst hold at FF. The tap
  nets need a slew split like the leaves.
- Detailed placement no longer stops on a cell left inside a macro, and the
  divergence of global placement is traced and repeatable
  (`runs/placement-repeat.rst`); the flow keeps its placement settings.
- Slew and capacitance: the second pass had 757 pins over the slew limit.
  `repair_design` now runs after the tree and after global routing (163 nets
  mended in the trial).
- Clock slew: register clock pins over 60 ps at SS after the tree fell from
  277 to 21 with the leaf split (`runs/clock-tree-slvt.rst`); the sign-off
  limit is 60 ps at TT, not yet measured on a routed tree. Port skew (68.8 ps
  at SS in the second pass) is not yet measured on the SLVT tree, whose
  latest registers are on the east leaves that hold the egress ports.
- The macros are clocked between 9.1 ps after and 78.8 ps before the
  register mean at the tree stage of the fourth pass (placement
  parasitics), against the 50 ps early aimed at, where no tree net near a
  macro has the wanted arrival.
- The rtl check passes on the synthesized netlist with
  `flow/synth_canonicalize.tcl` (`runs/rtl-check.rst`); the final netlist has
  not been rebuilt and checked with it.
- The crossings entry and the testbench fix were run on their own
  (`--only crossings`, `--only gatesim`), not yet in a whole run.
- The late change (the key check, ECO revision) has its specification, the
  RTL and bench patches in `eco/` (`make eco-rtl`), `designs/dtc_eco.json` and
  `signoff/dtc_eco.toml`. `make eco-bench` passed lock, design and bench
  (16 of 16 items, 42.052 Gb/s, grant latency 6, header recurrence 1) with the
  key bits at their reset value. Synthesis of the patched RTL (`make synth
  DESIGN_JSON=designs/dtc_eco.json DTC_BUILD=build/eco/dtc
  FLOW_BUILD=build/eco/flow FLOW_THREADS=1`, now `make eco-synth`) gave
  108,245 cells against 108,242 for the frozen RTL synthesized the same way,
  and its netlist has 23,039 flops and 239 clock gates against 22,997 and
  238. The bench cases of the key check (invalid keys in every header lane,
  fragments across `KEY_VALID` writes, writes during traffic, `KEY_DROP`
  cleared during drops, each reset alone, and the workload with key 2
  invalid for ten FS frames) pass under `signoff run signoff/dtc_eco.toml
  --only lock,design,bench` with the same figures,
  and the mutants check of the ECO revision caught 27 of 30 and 17 of 20, with
  the six survivors of the frozen bench and no mutant in the key check
  (`runs/eco-bench.rst`). Gate-level simulation and coverage of the ECO revision
  have not been run. After the frozen bench gained its new `core_reset` cases
  (every context in each of five states under three-cycle resets), the ECO
  bench fails that run at grant 13 of FS frame 222 (15 of 16 items,
  `make eco-bench` on commit 45c9df2). The cause, read from the RTL and the
  log but not yet shown in a simulation, is in the RTL shared by both
  revisions: the BWmap staging `read_select` loads on every pulse of its
  gated clock without a hold mux, and after a reset with `test_mode` set the
  gate stays open for the first cycle, so the read side runs one entry ahead
  (`runs/eco-bench.rst`). The frozen bench sends no grant after a `test_mode`
  reset and does not see it. Commit 2c1f4d4 gives `read_select` its hold
  mux. With it, `make eco-bench` passes 16 of 16 and `make bench` 16 of 16,
  and `make function` passes bench, coverage and mutants (27 of 30 and 17 of
  20, the same six survivors). The frozen bench still sends no grant after a
  `test_mode` reset, and the other gated registers without a hold mux have
  not been checked.
- The ECO stage compares the frozen and the patched synthesized netlists
  (`eco/compare.py`, with z3 and exhaustive simulation as the solver), takes
  only the cones that differ into a copy of the frozen database
  (`eco/patch.tcl`), then repairs where the patch made slack worse and
  routes (`eco/repair.tcl`, `eco/route.tcl`), with its record in
  `build/eco/flow/reports/eco.txt`. On the routed database of 3805b95 the
  comparison rewired 38 endpoints (the read data and error of the register
  file, the four lane keep bits and the reassembly's loss flag) and took
  2,482 cells, most of them the register file's read mux, which the patched
  synthesis builds anew. 16 spare cells were used, 2,125 dead cells removed
  and 4,224 nets touched (`runs/eco-patch.rst`). The comparison now keeps
  the frozen read mux and takes the logic of the changed endpoints from
  `eco/fragment.sv`, written against the frozen registers, so the patch takes
  386 cells, uses 10 spares, removes none and touches 638 nets, up to
  legalization (`make eco-edit`). `make eco-check` compares the frozen
  netlist with that patch against the patched synthesis and passes. The seven reassembly
  registers that the earlier Tcl comparison left different were numbered
  registers paired by value with the others held at 0; they are now paired
  by the RTL names of their output nets and proved unchanged. 8,694 endpoints
  outside the patched instances are equal on random patterns only, so the
  patch rests on sign-off's `equiv` for them. `global_route -end_incremental`
  on the routed database did not finish within 20 minutes in a trial with the
  larger patch, so the repair, the detailed routing and the timing after the
  patch have not been run, and `equiv` has not yet given a verdict on the
  patched database. The ECO route stage still extracts in its routing session
  before its second route, which the routed repair trials found to break the
  kept wires.
- The hand-off views (`make -j2 views`) have been built and read back from
  the routed and filled database of 3805b95 (before its routed repair stage)
  with sign-off's extraction, in 24 minutes, and every check passed. On that
  database the target's own extraction gave the same SPEF as sign-off's. The
  views have not been built from the current main line, which has no routed
  database yet, and the ECO's views have not been built.
- The design review of the register stages (rows P1 and P2) found that an
  egress ring read was refused for as long as a burst of headers dropped for
  room lasted. The refusal now uses only the registered room checks
  (`test=small_burst`). Synthesis and the flow have not been run on that
  change.
- The trunk rule is on the tree nets above the leaf level, but the router is
  free to take them on M4 to M7; the layers they took were not checked.
- Six mutants survive the bench in the last draw, which catches 27 of 30 in
  all modules and 17 of 20 in control logic, so the bars of the `mutants`
  check are met. Three of them cannot be seen at the ports or registers. The
  lost reset of the frame-sync loss marker differs only at the first edge of a
  reset, because the synchronizer holds reset for at least two edges and the
  marker is then loaded from the reset state. The
  bridge start condition held true only reloads the held access with the same
  address and data, because APB keeps them stable until `apb_pready`. The
  reset copy of the PLOAM input gate loads a word that is always loaded again
  before it is used. The others are a BWmap staging window held at 1, the
  reset of the context-state registers, and an inverted reset copy in a port
  filter gate. The context-state mutant removes the reset of context 11
  alone. The `core_reset` run resets the core for three cycles, the shortest
  reset that the specification allows, once through the synchronizer and once
  with `test_mode` set, while all twelve contexts are stale with their FREEs
  queued, stale with their FREEs waiting for queue room, closing, open with
  the last first fragment still arriving, or blocking. Each time twelve first
  fragments are then stored and joined and the thirteenth is refused. The run
  passes on the RTL, and the drawn mutant still survives it (27 of 30 and
  17 of 20 caught, `signoff run signoff/dtc.toml -j 2 --only
  lock,design,bench,coverage,mutants` on commit 277905e, where bench, coverage
  and mutants pass).
  Only a stale context can do harm after a reset, through a second FREE of
  its number. From the second reset edge the emptied queue takes that FREE,
  which the reset then discards, and every other state acts as free until the
  next allocation overwrites it. Read from the RTL, a core reset of one cycle
  with `test_mode` set would leave the context stale, but the specification
  asks for three cycles in every mode, so the mutant differs only under a
  reset that the block does not support. No test or simulation has run the
  one-cycle case.
- The pipeline model now follows the RTL's reassembly stages (match stage,
  admission, queue write, output slots) and found no counterexample, but
  `make model` runs it with sync loss switched off and two FS frames of
  traffic. Sync loss was checked only in runs by hand that take 15 and 28
  minutes, and neither model covers a core reset (`doc/model.rst`).
- `make ci` took 43 minutes in its last measured run, under load, over the 20
  aimed at (`runs/ci-time.rst`).

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review cases and what covers them
- `doc/model.rst`: the protocol models
- `doc/integration.rst`: integration notes, with the pin map and the hand-off views
- `runs/index.rst`: the run table and records
