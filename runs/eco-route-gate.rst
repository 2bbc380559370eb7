ECO on the twelfth pass's database, laid out again: port buffer and clock gate
=============================================================================

The ECO of the mended key check (``runs/eco-route-twelfth.rst``) laid out
again from the patch step, on a copy of the same frozen database (twelfth
pass, RTL 23f0ffb, flow ad951b1, start SPEF ``5_5_fix.spef``), with two
changes to the patch step:

- commit 16761b7: a new load of an input port takes the port's input
  buffer output (``eco_gate_336`` A on ``net24900`` instead of
  ``core_rst_n``), for sign-off's port-buffer item;
- commit a3d21d1: the new counter's clock gate stands at the mean of its 32
  flops and hangs on the clock net of the nearest frozen gate, a tap net
  (``clknet_core_clk_tap_5_split1_split2``, the net of
  ``u_bwmap.g_staging[2].u_gate.u_icg_copy3``), as an ICGx5 in SLVT with a
  BUFx24 to its flops, as the frozen tree's gates and leaf buffers are.

The patched RTL, the bench patch, the patched synthesis and the netlist
comparison were not run again: a fresh copy of the patched RTL and bench
equalled ``build/eco/rtl`` and ``build/eco/tb``, and ``eco/compare.py`` run
again on the same netlists wrote a patch and netlist byte for byte equal to
the ones in ``build/eco/flow`` (5 min 34 s). The layout ran with
``make eco-route eco-gds ECO_THREADS=12 ROUTE_THREADS=12 FLOW_THREADS=12``,
with ``-o`` on those unchanged files and on the frozen database.

The new counter's clock
-----------------------

A first start of this layout, with commit 16761b7 alone, read hold
-195.4 ps at FF on placement parasitics after the patch's repair, on the
new counter's scan inputs (``u_regs.g_counter[21].u_counter.count[0]`` SI);
the run before it had read -85.7 ps there. It was stopped in its route.
The path showed the cause: the gate hung on a leaf net, stood 150 um from
its flops (at the mean of its enable and scan-enable sources), and drove
them through an ICGx1 (65 ps) and a BUFx6f (65 ps), so the flops were
clocked at 358 ps against 225 ps at their scan neighbour. ``make eco-edit``
and a timing probe on its database (placement parasitics, FF) gave, for the
same path:

.. list-table::
   :header-rows: 1

   * - patch step
     - gate to buffer to flop clock (ps)
     - hold (ps)
   * - gate on the nearest leaf net, ICGx1, BUFx6f
     - 287.9, 353.0, 358.3
     - -101.7
   * - the same with ICGx5 in SLVT and a BUFx24 (gate still 150 um away)
     - 257.4, 322.0, 327.8
     - -70.8
   * - gate at the mean of its flops, on the nearest frozen gate's tap net (commit a3d21d1)
     - 252.9, 271.0, 276.5
     - +0.4

Steps and figures
-----------------

Timing is the flow's: setup at SS, hold at FF, ``constraints/flow.sdc``.

.. list-table::
   :header-rows: 1

   * - step
     - figures (``build/eco/flow/reports/``)
   * - patch
     - 457 cells taken, 450 added, 8 spares used, 0 dead cells; 450 of 454 new or resized cells moved in legalization, at most 18.5 um; 837 nets touched, 381 lost their wires; setup -397.8 ps, hold -12.5 ps on global-route parasitics
   * - repair before routing, placement parasitics
     - 58 cells added, 107 resized (5 moved); setup +7.0 ps, hold -9.8 ps
   * - detailed route on the kept wires
     - attempt 1 stopped at DRT-0206 on ``_030380_``, whose wires were removed; attempt 2 ended with 93 violations
   * - flow extraction of the routed ECO
     - setup -49.3 ps (TNS -2.682 ns), hold -15.2 ps (TNS -0.144 ns), 128,150 instances
   * - first routed round (``5_3_repair``)
     - 5 tie cells, 16 slew buffers in 11 nets; route from the guides 0 violations in 29 min; setup -27.2 ps (TNS -0.507 ns), hold +6.0 ps, 128,296 instances
   * - second routed round (``5_4_eco``)
     - 9 slew buffers in 11 nets, 49 cells resized by the setup repair, and hold repair (stopped at RSZ-0064 under its 15 ps margin); 72 cells added and 41 resized in all, 1,601 wires removed for its route; the route from the guides ended its 64 iterations with one violation (below), and the stage stopped; the retry's third session routed it clean (below): setup -7.3 ps (TNS -53.6 ps), hold -3.2 ps, 128,368 instances
   * - last-violation stage (``5_5_fix``), on the retry's database with every net's guides given back
     - 4 buffers for 6 slew pins near the limit (one driver resized), the resizer's third pass to -2.4 ps without wires, 3 hold buffers; 7 cells added, 4 resized, 203 wires removed; route on the kept wires 833, 44, 9 and 0 violations in 11 min 24 s; setup -4.3 ps (``axis_tdata[222]``), hold +6.7 ps, 128,375 instances
   * - swap stage (``5_6_swap``)
     - 18 cells swapped on setup paths, none on hold; setup -4.3 ps on ``axis_tdata[222]`` (no cell of its path left to swap), hold +6.7 ps
   * - final stage, names, GDS
     - fill, 40 event registers renamed (42 of 42 patched names held), ``6_final.gds``; ``make check-eco-opens``: every one of 120,332 nets with two or more pins has a wire

Hold after the route is -15.2 ps against -98.0 ps in the layout before,
and the first round meets hold (+6.0 ps against -45.8 ps).

The layout ran in two working sessions: to the stop of the second round in
the first (06:47 to 08:43), and from the retry's third session to the GDS in
the next (12:18 to 13:35), with ``make eco-route eco-gds ECO_THREADS=12
ROUTE_THREADS=12 FLOW_THREADS=12`` and ``-o`` on the stages before the
routed rounds; the frozen flow's make took each stage's inputs by content
hash and began at ``5_5_fix``.

The second round's route
------------------------

The frozen flow's session from the guides alone ended with one M2 spacing
violation, at (210.803, 74.124) um, between ``net29536`` and the left edge
of the macro ``u_reassembly.g_ring_bank[0].g_half[1].u_ring.u_macro``. The
net runs from ``wire29553`` (a BUFx2 of a ``repair_design`` step, 2.4 um left
of the macro) to ``_098244_``, 28 um right of it, so it passes along the
macro's edge. The count stayed at one from its 8th report to its last,
and the stage stopped (FLW-0069). A route of the same database on top of
its kept wires then stopped in its second iteration at DRT-1231 (no access
point for ``u_bwmap.match_hit[2]`` D; 391 violations after the first).

Attempts to route the round again followed, on 12 threads unless noted:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the same route from the guides in one session, then the violating net's wires removed and a second ``detailed_route`` in that session
     - the first route ended as the flow's had, with the same counts in every iteration (all 49 counts equal: 45,399 after the first iteration, 1 from the 8th count to the last), in about 45 min; the second route stood in routing data preparation (2 s in a fresh session) for 12 min at ten cores and was stopped; the session saved nothing
   * - a session of its own on top of the kept wires, with the wires of the DRT-1231 pin's net (``_026938_``) stripped; 1,698 nets to route
     - 8,217 violations after the first iteration, 15 after the 20th (7 end-of-line keep-out, 5 shorts, 3 spacing, on 14 signal nets); saved as ``5_4_eco_retry.odb`` about 20 min after the start
   * - a session of its own on that database, with those 14 nets stripped and their guides from the round's global route (a routed database keeps none; without them the router stopped at DRT-0626, no guides), read by ``read_guides``
     - stopped by hand after more than 8 min at ten cores, taken for a stall in the router's preparation; its log was overwritten by the next start, so how far it had come is not known
   * - the same, with the 809 guides created through the database (``dbGuide`` with their via layers), on 8 threads
     - stopped by hand after 16 min, again taken for a stall; its log (kept outside the repository) shows pin access done after 5 min 10 s and the first pass over the die ended with 221 violations after 9 min 26 s more, so the session had not stood still
   * - the same session again, in the next working session, on 12 threads (``eco/route_retry.tcl`` run by hand with the step's inputs: ``ECO_RETRY_IN=5_4_eco_retry.odb``, the 14 nets, the 809 guides of ``eco/route_guides.tcl``)
     - 35 nets to route; pin access 3 min 36 s; violations 221, 10, 8, 1, 1 and 0 after the first six passes (the first count equal to the stopped start's); detailed route 13 min 48 s, session 21 min 31 s with the save, extraction and timing report; antennas 0; saved as ``5_4_eco.odb`` with ``5_4_eco.spef``

``eco/route_retry.sh`` and ``eco/route_retry.tcl`` hold these sessions as a
step that the ECO's make rule calls when a routed round stops on FLW-0069
(``eco/route_guides.tcl`` writes the guides): a first session on the kept
wires, a second with the DRT-1231 pin's net stripped, and a third with the
nets of the second's violations stripped and given guides. The sessions
above were run by hand with those inputs, not by the step in one go, and
the first of them by hand outside the step. The record's earlier reading,
that every route after another route of the same database stood in the
router's preparation, rested on stopped sessions whose logs had not been
read to the end; it does not hold for the third session. The in-session
second route of the first row was not looked at again. A probe session that
wrapped the stripping of the 14 nets in ``global_route -start_incremental``
and ``-end_incremental`` gave none of them a guide, and was stopped before
its detailed route; the step does not need it.

Guides and open nets
--------------------

The retry clears the guides of every net that keeps its wires, so that the
router leaves them as they are, and its saved database had guides for the
14 stripped nets alone; a routed database of the frozen flow keeps every
net's guides (119,586 nets in the twelfth pass's ``5_6_swap.odb``). The
last-violation stage's incremental global route then gave guides to 16 more
nets only, its route on the kept wires reported 0 violations, and its
database had 194 signal nets without a wire: the router's violation count
leaves out a net that it does not route. The stage read setup +2.4 ps and
hold -9.9 ps on it (the swap stage -8.1 ps), and the final stage stopped at EST-0005 (no global route for its
parasitics estimate). That database is kept outside the build as the bad
input of ``make check-eco-opens-fault``, which fails on it (FLW-0108, 194
nets).

``eco/route_restore.tcl`` now gives the round's database, before the retry
saves it, the guides of the round's global route for every net that has
none (1,367,125 guides from ``eco/route_guides.tcl`` with every net; 21
nets have no guide there either) and stops on any signal net of two or more
pins without a wire. Here it was applied by hand to the saved ``5_4_eco.odb``
(the retry's route is deterministic, and the step applies it after the same
route), which took 22 s; ``make check-eco-opens`` passes on that database
(120,325 nets) and on the final one. The last-violation stage, the swap
stage and the final stage then ran from it as in the table above.

The retry step end to end
-------------------------

After the sign-off run, the second round was run again in a folder of its
own outside the build (a copy of ``5_3_repair.odb`` and its SPEF), as the
ECO's make rule runs it: the frozen flow's make for ``5_4_eco.odb`` on 12
threads, then ``eco/route_retry.sh`` with 12 threads, 15:52 to 17:07.

- The round's global route gave a ``5_4_eco_grt.odb`` byte for byte equal to
  the build's, and its route from the guides again ended with 1 violation
  (FLW-0069), 40 min after the start.
- The step's first session, on the kept wires with no net stripped (1,697
  nets to route), left 15 violations on the same 14 nets (8,231, 482, 257
  and down to 15 over its 20 passes); it did not stop at DRT-1231, as the
  session by hand had, which had also stripped ``_026938_``.
- Its second session, with those 14 nets stripped and their 809 guides,
  ended with 0 violations (221, 10, 8, 1, 1, 0, as before), gave 1,367,125
  guides back (21 nets without one) and found no net without a wire.

Its ``5_4_eco.odb`` is not byte for byte the build's, since its first
session differed from the one by hand; the flow's extraction reads setup
-7.8 ps (TNS -53.5 ps) and hold -3.0 ps on it, against -7.3 ps and -3.2 ps
on the build's, with the same 128,368 instances. The stages after it were
not run on that database, so a rebuild by ``make eco-route`` from the patch
would reach a layout close to, but not the same as, the one signed off
above.

Sign-off, own checks and views of this layout
---------------------------------------------

``signoff run signoff/dtc_eco.toml -j 12 --record --out
build/signoff/dtc_eco`` on ``build/eco/dtc/6_final.odb`` and its GDS ran from
13:36 to 15:24 and ended::

  SIGNOFF OPEN dtc_eco (not signed off): 25 passed; open: size, equiv, slack, goals

Before it, the pending row of the port-buffer item was taken out, since the
patch step's rule for it is in this layout; ``electrical`` passed 19 of 19
items.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open, 52 of 54 items: setup -2.2 ps at SS in func and capture, on ``u_egress.u_slice.read_copy[14][2]`` QN to ``axis_tdata[222]`` alone (first layout -5.0 ps, frozen revision -2.7 ps); hold met in every mode, worst +6.1 ps
   * - equiv
     - open, 5 of 6 items: the same 508 registers undecided as on the first layout (``tool:`` row)
   * - size, goals
     - open on their rows: 99,917 cells counted by sign-off (at most 75,000), the grant bound 29 cycles against 9
   * - rtl, gatesim, bench, coverage, mutants, crossings, frozen
     - pass (rtl 7 of 7, frozen 7 of 7)
   * - drc, lvs, routing, placement, grid, ir, parasitics, electrical, macros, corners, clocks, sdc, constrained, exceptions
     - pass
   * - power
     - pass, 103.76 mW (``runs/signoff.csv`` from ``--record``)

Own checks on the same database, each run by hand after the flow, beside
the sign-off run:

- ``scripts/check_scan.sh``: PASS, 16 chains, 23,121 flops, core_clk chains
  of 1,531 to 1,553, the apb_clk chain 96;
- ``scripts/check_reset_x.sh`` on ``build/eco/rtl``: PASS;
- ``make check-floorplan``: every check passes; ``scripts/check_vt_share.tcl``:
  SLVT 8.8% of 117,086 cells;
- ``make check-eco-opens``: every signal net of two or more pins has a wire
  (120,332 nets);
- ``make check-clock-tree`` on sign-off's SS and FF SPEF: fails, 209 core_clk
  port registers more than 30 ps from the register mean at FF (-33.6 to
  +33.4 ps, the late ones on the egress slice) and the 32 ``apb_prdata``
  registers at SS (-35.3 to -34.1 ps); first layout 390 and the same 32;
- ``make check-eco-equiv``: PASS, ``UNSATISFIABLE`` after 973 s, 19 min 33 s
  in all; ``make check-eco-equiv-fault``: fails with ``SATISFIABLE`` in 0.1 s,
  as it must. A first pair of these runs went on beside a second pair in the
  same work folders (a check loop left running after its floorplan step was
  stopped) and is not counted; the figures are from the pair that ran alone.

``make -j2 views VIEWS_BUILD=build/eco/dtc VIEWS_NAME=dtc_eco`` with
sign-off's parasitics: ``views: PASS``; on the views' netlist and SPEF func
reads setup -4.3 ps and hold +6.7 ps, capture the same, shift +113.4 ps and
+12.3 ps. ``make -j2 views-fault`` on these views rejected each of its bad
inputs (a fast model at the slow delays, a netlist with taps and fill, a
constraint fault, a moved ``core_clk`` pin, a model written with
``set_driving_cell``, a driver without parasitics), 15:27 to 15:31.

A check that took the ECO chain up again
----------------------------------------

At 13:38, beside the whole ECO sign-off run, the own floorplan check was
started as ``make check-floorplan PLACED_DB=build/eco/dtc/6_final.odb``
without ``-o``. The ECO's make rules then went by dates, and after the fresh
checkout every script was newer than its outputs, so make copied and
patched the RTL and bench again (13:38:18, with the sign-off run's ``rtl``
and bench checks under way on that copy), ran the fragment's synthesis and
the netlist comparison (``eco_patch.tcl`` and ``eco_netlist.v`` byte for
byte equal to the saved copies of the earlier comparison) and the patch
step, and was stopped in the repair step at 13:53, before it wrote any
later database. The final database, GDS and routed stages were not touched.
The copied RTL and bench have the same content as before (a fresh copy
compared equal with ``diff -r``). The ECO's steps now go by content hashes,
as the flow's stages do (``eco/eco.mk``). The stamps of this build were
written by hand from the build as it stood, step by step, with each step's
output marked newer than its stamp; ``make eco-route eco-gds`` then did
nothing. The patch step's database in the build is the one of the stopped
run, from the same inputs as the one that the layout came from; whether the
two are equal byte for byte was not checked.

Netlist equivalence
-------------------

Sign-off's ``equiv`` on the first layout (``runs/eco-route-twelfth.rst``)
left 508 registers undecided, the header error decoders of delineation and
frame sync. Its ABC command (``&fraig -x -C 50000; &sat -a -z -C 50000`` on
its miter) was run again by hand without a time-out: it ended after 94.7 min
with 20,752 AND nodes of the miter still unproved, so a larger ``patience``
would not settle them. ABC's ``iprove`` on the same miter proved it
(UNSATISFIABLE, 814 s reported for its last SAT call). The project's own
check ``make check-eco-equiv`` builds its own miter from the two netlists
(``scripts/eco_equiv.sh``, README, pending sign-off items) and, on the first
layout's database against the patched synthesis:

- passed, ``UNSATISFIABLE`` after 879 s, 17 min 29 s in all: 23,113
  registers matched by name (16 numbered ones paired by the named registers
  that their outputs reach; paired in the order of their numbers, two of
  them crossed and the miter was satisfiable on their two loads, which
  showed the pairing rule was wrong), 2,944 macro outputs cut and 3,142
  macro inputs compared;
- with ``u_delineate.check_key[0]``'s D pin inverted
  (``make check-eco-equiv-fault``), failed with ``SATISFIABLE`` in 0.1 s,
  3 min 17 s in all. A first form of the fault target passed when the check
  failed for a missing netlist; it now requires the failure to be the
  difference found.
