# Piopio-DTC: 50G-PON ONU downstream TC deframer

`dtc` is the downstream TC deframer of a 50G-PON ONU. It takes the corrected,
descrambled frame from the LDPC decoder as one 256-bit word per cycle, locks
to the FS frame, turns the BWmap into grants for the upstream burst
controller, queues PLOAM messages for software, delineates and filters XGEM
frames, reassembles fragmented SDUs and sends the still-encrypted payload out
on a 256-bit AXI4-Stream. It is one flat block in ASAP7 at 1.0 GHz, with
SystemVerilog RTL, ORFS synthesis and the project's own Tcl stages after it.

![routed layout, twelfth pass](runs/dtc-routed.png)

**Status: not signed off.** The twelfth pass (RTL of commit 23f0ffb, flow
of commit ad951b1, `runs/route-twelfth.rst`) rebuilt the block from
synthesis to GDS on a new machine in 3 h 41 min, and a stage of threshold
swaps (`5_6_swap`) followed the last-violation stage. A whole sign-off
run on its database (`signoff run signoff/dtc.toml -j 8 --record`, 21:48 to
23:54) ended `SIGNOFF OPEN dtc (not signed off): 25 passed; open: size,
slack, goals`, every failure on its pending row. Setup misses by 2.7 ps at SS on one output path
(`u_egress.u_slice.read_copy[14][2]` to `axis_tdata[222]`, func and
capture) and hold by 2.6 ps at FF on one stage-0 register of the port
filter (func, shift and capture); the flow read -3.6 and -2.6 ps. Equiv,
rtl, gatesim, bench, coverage, mutants, crossings, drc, lvs, placement,
grid, power (103.92 mW), parasitics, electrical (19 of 19), macros, corners,
routing, ir, clocks, sdc, constrained and exceptions passed.
The own scan, floorplan and SLVT checks pass, and the own clock-tree check
fails (222 port registers over 30 ps at FF). The planned 50,000 cells and
the grant bound for every grant are not met (see the table below).

**ECO revision: not signed off.** The late change (the key check, with the
key-drop rule of commit 43ce0c2) was taken as an ECO into a copy of the
twelfth pass's routed database: 457 cells from the patched synthesis, 49
endpoints rewired, then the frozen flow's two routed repair rounds, its
last-violation and swap stages, fill and GDS, and a step that gives the
counters' event registers the patched synthesis's names (`eco/names.tcl`).
The layout on record is the second one (`runs/eco-route-gate.rst`), with
the patch step's port-buffer rule (commit 16761b7) and the new counter's
clock gate hung on a tap net (commit a3d21d1). Its whole sign-off run (`signoff run signoff/dtc_eco.toml -j 12 --record`,
13:36 to 15:24) ended `SIGNOFF OPEN dtc_eco (not signed off): 25 passed;
open: size, equiv, slack, goals`, every open item on its pending row. Setup misses by 2.2 ps at SS
in func and capture on the frozen revision's output path
(`u_egress.u_slice.read_copy[14][2]` to `axis_tdata[222]`; first layout
-5.0 ps), hold is met in every mode, and `electrical` passes 19 of 19
items, the port-buffer item among them. `equiv` leaves the same 508
registers undecided as on the first layout, the header error decoders of
delineation and frame sync outside the patch; its pending row is a `tool:`
row, and the own check `make check-eco-equiv` proved the database equal to
the patched synthesis (`UNSATISFIABLE` after 973 s) and failed on its bad
input. Rtl passed 7 of 7 items. Frozen, gatesim, bench, coverage, mutants,
crossings, drc, lvs, routing, placement, grid, ir, power (103.76 mW),
parasitics, macros, corners, clocks, sdc, constrained and exceptions passed.
The own scan, reset, floorplan, SLVT and open-net checks pass on the ECO,
and the clock-tree check fails (209 core_clk port registers over 30 ps at
FF, -33.6 to +33.4 ps, and the 32 `apb_prdata` registers at SS). Its views
read back with `views: PASS` (func setup -4.3 ps and hold +6.7 ps, shift
+113.4 ps and +12.3 ps, on the views' netlist and sign-off's SPEF). The
first layout (commit aba195b's database, `runs/eco-route-twelfth.rst`)
ended `SIGNOFF FAIL` on equiv, slack (-5.0 ps) and electrical (the
`core_rst_n` port read beside its buffer).

The eleventh pass's database, built on the machine before, ended its whole
sign-off run `SIGNOFF OPEN dtc (not signed off): 27 passed; open: slack`
(setup -0.69 ps on one endpoint, hold met) and its views read back
(`views: PASS`, `runs/route-eleventh.rst`). The twelfth pass's views,
built with sign-off's parasitics (`make -j2 views`), read back with
`views: PASS`; on the views' netlist and SPEF, func reads setup -3.6 ps and
hold -2.6 ps, and shift +230.5 ps and +8.9 ps.

The tenth pass (`runs/route-tenth.rst`) read hold -0.053 ps on one endpoint
and 3 slew pins in sign-off. The eighth pass was the last whole sign-off run
to end (`runs/route-eighth.rst`): setup -20.2 ps at SS, hold -8.7 ps at FF
and 4 slew pins; drc, lvs, routing, clocks and power (103.92 mW) passed. The
earlier passes are in `runs/index.rst`.

## Targets and results

The frozen revision's figures are from the twelfth pass (RTL 23f0ffb, flow
ad951b1, `runs/route-twelfth.rst`), the ECO revision's from the ECO's second
layout on that database (`runs/eco-route-gate.rst`); each sign-off figure is from the
configuration's whole run.

| target | limit | frozen revision | ECO revision | run |
|---|---|---|---|---|
| clock | core_clk 1.0 GHz, apb_clk 100 MHz | not met by 2.7 ps on one output path at SS (eleventh pass: -0.69 ps on one endpoint; tenth: met) | not met by 2.2 ps on the same output path at SS (first ECO layout: 5.0 ps) | sign-off `slack` |
| setup and hold in every mode | met at SS and FF with OCV | not met: setup -2.7 ps at SS in func and capture on one endpoint (`u_egress.u_slice.read_copy[14][2]` to `axis_tdata[222]`), hold -2.6 ps at FF in func, shift and capture on one endpoint (`u_delineate.hdr_data[81]` to `u_port_filter.g_stage[0].word_value[132]` D) | not met: setup -2.2 ps at SS in func and capture on the same endpoint, hold met in every mode | sign-off `slack` |
| slew, capacitance | within Liberty limits | met: every slew, capacitance and fanout item passes in every mode at every corner | met: every slew, capacitance, fanout and port-buffer item passes (19 of 19; the first ECO layout failed the port-buffer item) | sign-off `electrical` |
| line rate on the workload | at least 42 Gb/s | 42.05 Gb/s | 42.05 Gb/s | bench `test=workload`, `runs/signoff.csv` |
| allocation structure to grant | at most 9 cycles, every grant | not met: 6 cycles for a grant that finds none waiting, 18 with 16 structures in four words and 29 with 32 structures in one BWmap (figure `grant_queued_latency_cycles`); the link sends one grant a cycle behind four structures a word | not met, as the frozen revision: the ECO leaves the grant path as it is | bench `test=grants` |
| header-position recurrence | 1 cycle | 1 cycle | 1 cycle | bench `test=headers` |
| starting utilization | 54% | 54.0% at the floorplan of the frozen RTL; 54.66% for 23f0ffb in the same outline (sixth pass) | the frozen outline, pins and macros, kept (sign-off `frozen`) | `make check-floorplan` |
| SLVT share | at most 25% of cells | 8.6% of 116,369 cells | 8.8% of 117,086 cells | `scripts/check_vt_share.tcl` |
| port registers | within 30 ps of the mean arrival (sign-off limit 50 ps on core_clk, 500 ps on apb_clk) | not met (own check on sign-off's SPEF): 222 core_clk port registers over 30 ps at FF (-35.2 to +33.8 ps), the 32 apb_prdata registers over 30 ps at SS | not met: 209 core_clk port registers over 30 ps at FF (-33.6 to +33.4 ps), the 32 apb_prdata registers at SS | `make check-clock-tree` |
| scan | 16 chains, no chain mixes clocks | 16 chains, 23,070 flops, shifted through | 16 chains, 23,121 flops (core_clk chains of 1,531 to 1,553), shifted through | `scripts/check_scan.sh` |
| static IR drop | at most 2% per rail | met, `ir` 2 of 2 items | met, `ir` 2 of 2 items | sign-off `ir` |
| power | the locked macro powers with the workload's activity | `power` 4 of 4 items: 103.92 mW | `power` 4 of 4 items: 103.76 mW | sign-off `power`, `runs/signoff.csv` |
| DRC, LVS | clean | met (drc 3 of 3 items, lvs 7 of 7), as on the eleventh, tenth, eighth and seventh passes | met (drc 3 of 3, lvs 7 of 7) on both layouts | sign-off `drc`, `lvs` |
| cells | about 50,000 | not met: 108,212 at synthesis of 23f0ffb, with the cause by unit in the specification's Size section | not met: 457 cells more in the patch | sign-off `size`, `make size-table` |

Every figure that involves an SRAM rests on the abstract fakeram views with a
typical-only timing model and is an estimate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command on the RTL (`lock`, `design`, `bench`, `coverage`, `mutants`) beside
the flow through scan stitching after global placement and the floorplan and
chain check, then `signoff run --early` on that database beside the scan
shift check. The landing of commit ca06ada ran `.ci/run` from a clean checkout with an
empty HOME on a machine with no other run and passed in 911 s (15 minutes).
On commit 16613e2 a clean clone with an empty HOME passed (`ci: 4 passed,
0 failed`) in 26 minutes beside the ninth pass's global routing stage.
Under the load of other flow runs the same steps took 43 minutes (commit
7404cb2, `runs/ci-time.rst`). On commit 758c8a4 `.ci/run` in a clean clone, in a shell
with only PATH and an empty HOME, passed (`ci: 4 passed, 0 failed`) in
825 s beside the end of a sign-off run; the same run on the commit before
it failed at the floorplan stage, which read FLOW_HOME from an environment
that did not set it, so the flow's make now exports it.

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
| `make cts`, `make grt`, `make route`, `make gds` | clock tree, global and detailed routing, two repair rounds on the routed database, the last-violation stage (`5_5_fix`), row fill, and the GDS |
| `make signoff` | the flow to GDS, the whole sign-off run and the own checks with their bad inputs, the hand-off views, then the ECO from the frozen database with its own sign-off run, own checks and views (`scripts/signoff.sh`) |
| `make check-clock-tree` | skew and insertion delay per clock, the macros' lead and the port registers against their 30 ps |
| `make check-floorplan`, `make check-vt` | floorplan, pin, chain and SLVT targets on the placed database |
| `make eco-check`, `make eco-edit` | the frozen netlist with the patch compared with the patched synthesis (`eco-check-fault` is its bad input), and the patch step up to legalization |
| `make eco-synth`, `make eco-patch` | the patched RTL synthesized, its netlist compared with the frozen one, and the changed cones taken into a copy of the frozen database (`build/eco/dtc/eco_1_patch.odb`) |
| `make eco-route`, `make eco-gds` | repair on the global route, incremental detailed routing, repair on the extracted wires, fill, and the ECO's GDS; a routed round whose route leaves violations goes to `eco/route_retry.sh`, which routes it again in up to three sessions and gives the round's database back every net's guides; then `make check-eco-opens` on the final database |
| `make check-eco-opens` | every signal net of two or more pins in the ECO database has a wire (`eco/open_nets.tcl`); the detailed router's violation count leaves such nets out |
| `make check-eco-equiv` | the ECO database against the patched synthesis: every register's next state, every output but `scan_out` and every macro input but the clock, proved as one miter by ABC's `iprove` (`scripts/eco_equiv.sh`); it stands in for sign-off's `equiv` on the ECO (pending sign-off items) |
| `make placed-image`, `make routed-image` | the layout pictures in `runs/` (need `xvfb`) |
| `make model` | the Murphi models of the context protocol |
| `make size-table` | cells, flops and area per unit of the synthesized database, for the specification's size table |
| `make -j2 views` | the hand-off views in `build/views/dtc/` (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per mode) from the database and GDS as they stand, each read back, two single-threaded sessions at a time; `doc/integration.rst` |
| `scripts/check_reset_x.sh` | four-state reset simulation |
| `scripts/check_scan.sh DB` | scan shift through every chain of a database |

Each own check has a bad-input case: `make check-floorplan-fault`,
`make check-vt-fault`, `make check-clock-tree-fault`, `make -j2 views-fault`,
`make check-eco-equiv-fault` (one register's D pin inverted; it must fail by
finding the difference),
`make check-eco-opens-fault ECO_OPENS_FAULT_DB=...` (a database with open nets, kept
outside the build: the one of `runs/eco-route-gate.rst`, where it failed on 194 nets),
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
| `dtc:slack:*` | slack | twelfth pass: setup -2.7 ps at SS (func and capture, `axis_tdata[222]`), hold -2.6 ps at FF (func, shift and capture, one port filter register) |
| `dtc:size`, `dtc_eco:size` | size | 108,212 cells at synthesis against the planned 50,000 (sign-off allows 75,000); cause by unit in the specification's Size section; the ECO adds 457 cells |
| `dtc:goals:bench_max_grant_queued_latency_cycles`, `dtc_eco:goals:...` | goals | 29 cycles against at most 9, with 32 own allocation structures in one BWmap (`test=grants`); the link offers one grant a cycle behind up to four structures a word; the ECO leaves the grant path as it is |
| `dtc_eco:slack:*` | slack | ECO, second layout: setup -2.2 ps at SS (func and capture) on the frozen revision's `axis_tdata[222]` path; hold met (first layout -5.0 ps) |
| `dtc_eco:equiv:registers` | equiv | `tool:` row. ECO: sign-off's `equiv` leaves 508 registers' next states undecided, the header error decoders of delineation and frame sync, XOR networks outside the patch that the patched resynthesis builds differently from the frozen synthesis whose gates the ECO keeps. Its ABC command, run again without a time-out on its own miter, ended after 94.7 minutes with the same points unproved, so a larger `patience` would not settle them. Sign-off's `rtl` check leaves the same registers undecided against the RTL, on both revisions, and rests them on its random runs. `make check-eco-equiv` stands in (below) |
| `clock-tree` | own check | frozen: 222 core_clk port registers over 30 ps at FF and the 32 `apb_prdata` registers at SS; ECO, second layout: 209 and the same 32 |

`make check-eco-equiv` (`scripts/eco_equiv.sh`, `scripts/eco_equiv.py`) is
the own check that stands in for the ECO's `equiv`. It writes the final
netlist from the database, cuts both netlists at every register and macro,
and compares each register's next state (its D pin where every clock gate
above it passes the clock, else its own value), every output but `scan_out`
and every macro input but the clock, with `scan_en` and `test_mode` free,
in one miter that ABC's `iprove` decides. Registers are matched by name;
the 16 that synthesis leaves with a number are paired by the named
registers that their outputs reach. What it leaves out: clock sources and
edges, and resets (no register has an asynchronous one), which sign-off's
`equiv` proves on the ECO (`clocks` and `resets` items); scan-mode
behaviour; and any register that only one netlist holds (the eight spare
flops of the layout). On the earlier ECO database (the layout of commit
aba195b) it passed, `UNSATISFIABLE` after 879 s (17 min 29 s in all), and
with the D pin of `u_delineate.check_key[0]` inverted
(`make check-eco-equiv-fault`) it failed at once, by finding the difference. On the second
layout's database it passed, `UNSATISFIABLE` after 973 s (19 min 33 s in all), and the
fault case failed with `SATISFIABLE` in 0.1 s (`runs/eco-route-gate.rst`).

The electrical rows are gone: every slew, capacitance and fanout item passes
on the eleventh pass, and sign-off asked for the row's removal; the ECO's
port-buffer row went with its second layout, whose `electrical` passes 19 of
19 items. The drc,
lvs and routing rows went after the seventh and eighth passes. The clocks row went too (clock
slew and port skew met on the eighth pass, every item but the row itself),
and the record row, since that run wrote `runs/signoff.csv` (`--record`). The rtl row of the second pass is gone, because the rtl check of the sixth
pass passed every item. The second pass also failed `gatesim` (4 of 24, testbench defects since fixed)
and `crossings` (1 of 10, an entry since corrected), and `power` and `ir` on
rows that matched nothing. Those rows are gone, each after a run that passed
every item.

## Open items

- Setup: met in every mode in the eleventh and tenth passes' sign-off runs.
  On the eleventh pass the first routed round's route left -50.6 ps from
  `axis_tready` to the egress slice's read select copies (tenth: -24.5 ps),
  the second round took it to -5.7 ps, and the resizer in stage `5_5_fix`,
  on the second round's extraction, to +0.8 ps (`runs/route-eleventh.rst`).
- Routing after the repair rounds: each round's route runs in a session of
  its own and routes from the guides alone (34 to 36 minutes a round on the
  eleventh pass). Stage `5_5_fix` routes its few cells on top of the kept
  wires, with every net's guides, as the ECO's route does; on the eleventh
  pass that took 11 min 40 s to 0 violations. A session from the guides
  alone is its fallback.
- Hold: -3.2 ps at FF in every mode on the eleventh pass, on 7 scan-in
  endpoints of the PLOAM staging registers (worst
  `u_ploam.g_staging[19].value[22]` QN to `u_ploam.g_staging[22].value[28]`
  SI). Cause found: the routed stages read their SPEF once, without
  `-corner`, and the fast corner's hold then came out up to 22 ps too good
  (+18.9 ps on this path); the flow's extraction itself equals sign-off's.
  Commit f3f5ec0 reads it for each corner. On the same second-round
  database, the corrected stage `5_5_fix` reads hold -3.4 ps and puts a
  buffer in front of 14 endpoints; on the database so built sign-off's
  hold is met in every mode (`runs/route-eleventh.rst`). The routed rounds
  before it have not been run again with the corrected reading. Tenth pass:
  -0.053 ps on one endpoint.
- Setup on the corrected database: -0.69 ps at SS on one endpoint from
  `axis_tready` to the egress slice's read select copies, where the flow and
  the views' timing read +1.8 ps. The difference between the two readings
  is not traced.
- Slew: solved on the eleventh pass. Stage `5_5_fix` put a buffer in front
  of each group of load pins within 10% of the limit (16 nets, 120 pins) and
  a stronger driver where it was a buffer or an inverter; every slew item of
  sign-off passes. On the tenth pass 3 pins had stayed over after both
  rounds' repair.
- DRC and LVS: solved on the seventh pass. OpenRCX's `extract_parasitics`
  encodes every routed wire anew and drops the router's patch rectangles
  (204,761 in the DEF of the sixth pass's routed database before it, 851
  after), and the repair stage saved its database after extracting. It now
  saves first, and `save_stage` stops in any session that has extracted
  (`flow/rcx_guard.tcl`, seen to stop once). Sign-off's routing, drc and lvs
  pass on the database so saved (`runs/route-seventh.rst`).
- Clock tree: the sixth pass's tree was balanced at SS with RVT padding,
  which runs faster at FF than the wire-heavy far branches, so register
  offsets from the mean moved by -23 to +31 ps between SS and FF. SLVT
  padding (eighth pass) gives -13 to +19 ps at the same mean arrival
  (388.8 ps at SS), by the tree stage's estimate; trunk and rib repeaters
  were tried and gave no further gain for 40 to 80 ps more insertion delay
  (`runs/route-eighth.rst`). The layers that the trunk rule's nets took were
  not checked. The own check still fails on the eleventh pass: 62 core_clk
  port registers over 30 ps at FF (-30.7 to +32.8 ps; tenth pass 209), the
  late ones on the egress slice's output entries, and the 32 `apb_prdata`
  registers at SS (-34.2 ps) (`runs/route-eleventh.rst`).
- The rtl, crossings and gatesim checks pass in the whole sign-off run of the
  sixth pass, on the netlist rebuilt with `flow/synth_canonicalize.tcl`. The
  rtl check notes that 548 of 73,600 compare points rest on 20,000 random
  cycles.
- Reset with `test_mode` set: every clock gate is open on the first edge
  after such a reset, and registers without a hold term loaded there
  (design review row G1). The BWmap staging read select and five registers
  (ONU_ID, the BITMAP_DATA words, the BITMAP_CMD row, the frame-sync local
  counter and `apb_prdata`) now load only under their gate's enable. The
  `core_reset` run checks grants, PLOAM words and those registers after
  every core reset of both kinds and fails on the RTL before each fix. No
  bench check covers `apb_prdata`, whose value outside an access the
  interface does not give.
- The late change (the key check, ECO revision): its specification, the RTL
  and bench patches in `eco/` (`make eco-rtl`), `designs/dtc_eco.json` and
  `signoff/dtc_eco.toml`. Key-drop rule (commit 43ce0c2): a key-dropped lane
  keeps its keep bit and takes part in the context match, and admission
  refuses it, so the context it matches turns stale (LF = 1) or block
  (LF = 0) and the frame counts in `KEY_DROP` alone. `make eco-check`
  passes on the twelfth pass's synthesis (27,232 endpoints) and
  `make eco-check-fault` fails on the frozen netlist (53 endpoints). Its
  second ECO layout ended sign-off `SIGNOFF OPEN` (open: size, equiv as a
  `tool:` row, slack -2.2 ps on the frozen revision's `axis_tdata[222]`
  path, goals), `runs/eco-route-gate.rst`.
- The ECO on the twelfth pass's database. First layout
  (`runs/eco-route-twelfth.rst`): the patch read -405.8 ps on global-route
  parasitics and its repair +7.0 ps; the flow's extraction read setup
  -27.3, -7.6 and -2.6 ps and hold -45.8, -5.7 and +6.0 ps after the first
  round, the second round and the last-violation stage. The new counter's
  32 flops hung behind a new clock gate on a leaf of the frozen tree and
  were clocked about 100 ps after their scan neighbours at FF. Commit
  a3d21d1 hangs the gate on a tap net, as the frozen tree's gates are,
  beside its flops. Second layout (`runs/eco-route-gate.rst`): hold -15.2 ps
  after the route and +6.0 ps after the first round; setup -7.3 ps and hold
  -3.2 ps after the second round, -4.3 ps and +6.7 ps after the
  last-violation stage. Why the first layout's hold repair stopped at
  -47.7 ps, where the same repair alone reached +5.3 ps, is not traced.
- The ECO's retry step (`eco/route_retry.sh`), which routes a round again
  when its route leaves violations, routed the second round clean end to
  end in two sessions (`runs/eco-route-gate.rst`). The database on record
  came from sessions run by hand, whose first session differed, so a
  rebuild by `make eco-route` reaches a second round that differs slightly
  (setup -7.8 ps against -7.3 ps on the flow's extraction); the later
  stages and sign-off have not run on it. A retry session needs about
  5 min of pin access and 7 to 10 min for its first pass before its log
  moves. The
  frozen flow's route sessions count violations only; `make check-eco-opens`
  catches unwired nets on the ECO, and on the frozen revision sign-off's
  `routing` and `lvs` do.
- The ECO's whole sign-off runs found three faults of the ECO steps, each
  with its run in `runs/eco-route-twelfth.rst`. The `frozen` check counted
  11 cells that the routed rounds resize and re-make; they are named in the
  exceptions now. `equiv` and `rtl` failed on the counters, because each
  frozen event register holds the bit that the patched synthesis names three
  places higher; `eco/names.tcl` renames them after the final stage. One
  gate of the fragment read the `core_rst_n` port net (`electrical`, port
  buffers): the patch step wired a port source of `eco/fragment.map` to
  the port's own net. Since commit 16761b7 it takes the port's input
  buffer output, and the second layout's `electrical` passes 19 of 19
  items. `equiv` leaves 508 registers undecided on both layouts (pending
  row `dtc_eco:equiv:registers`, a `tool:` row): the header error decoders
  of delineation and frame sync, outside the patch, whose XOR networks the
  patched resynthesis builds differently from the frozen synthesis that
  the ECO database keeps. `make check-eco-equiv` proves the whole database
  equal to the patched synthesis and stands in for it. No ECO script or
  patch has been retired, so the tree has none that the layout no longer
  needs.
- The hand-off views of both revisions read back with `views: PASS`
  (`make -j2 views`, and `VIEWS_BUILD=build/eco/dtc VIEWS_NAME=dtc_eco` for
  the ECO), with sign-off's parasitics; every view describes the cell `dtc`.
  On the views' netlist and SPEF, the frozen revision reads func setup
  -3.6 ps and hold -2.6 ps, shift +230.5 ps and +8.9 ps; the ECO's second
  layout func setup -4.3 ps and hold +6.7 ps, shift +113.4 ps and +12.3 ps.
  `make -j2 views-fault` rejected each of its bad inputs on the views of
  both ECO layouts.
  The frozen revision's views were built before commit 40764f4 named the
  cell by `VIEWS_CELL`, which leaves that revision's cell name `dtc`; they
  were not built again.
- Seven mutants survive the bench in the last draw (`make function` on
  commit b4d6eba), which catches 26 of 30 in all modules and 17 of 20 in
  control logic, one more proved equivalent, so the bars of the `mutants`
  check are met. Three of them cannot be seen at the ports or registers. The
  lost reset of the frame-sync loss marker differs only at the first edge of a
  reset, because the synchronizer holds reset for at least two edges and the
  marker is then loaded from the reset state. The bridge start condition held
  true only reloads the held access with the same address and data, because
  APB keeps them stable until `apb_pready`. The reset copy of the PLOAM input
  gate loads a word that is always loaded again before it is used. The new
  survivor holds the gate enable of BITMAP_DATA word 7 at 1. Since the word
  loads only under its enable (review row G1), its gate saves power only, and
  no port or register value differs. The others are a BWmap staging window
  held at 1, the reset of the context-state registers, and an inverted reset
  copy in a port filter gate. The context-state mutant removes the reset of
  context 11 alone. The `core_reset` run resets the core for three cycles,
  the shortest reset that the specification allows, once through the
  synchronizer and once with `test_mode` set, while all twelve contexts are
  stale with their FREEs queued, stale with their FREEs waiting for queue
  room, closing, open with the last first fragment still arriving, or
  blocking, and the drawn mutant still survives it. Only a stale context can
  do harm after a reset, through a second FREE of its number. From the second
  reset edge the emptied queue takes that FREE, which the reset then
  discards, and every other state acts as free until the next allocation
  overwrites it. Read from the RTL, a core reset of one cycle with
  `test_mode` set would leave the context stale, but the specification asks
  for three cycles in every mode. No test or simulation has run the one-cycle
  case.
- The pipeline model follows the RTL's reassembly stages (match stage,
  admission, queue write, output slots) and found no counterexample, but
  `make model` runs it with sync loss switched off and two FS frames of
  traffic. Sync loss was checked only in runs by hand that take 15 and 28
  minutes, and neither model covers a core reset (`doc/model.rst`).

## Documents

- `doc/spec.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review cases and what covers them
- `doc/model.rst`: the protocol models
- `doc/integration.rst`: integration notes, with the pin map and the hand-off views
- `runs/index.rst`: the run table and records
