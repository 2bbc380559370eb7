Runs
====

One row for each run that decided something. A run of ``.ci/run`` from a
clean clone of commit 7404cb2 passed every step (``ci: 4 passed, 0 failed``)
in 2589 s, 2276 of them in the flow through scan stitching, while other
flow runs shared the machine (``ci-time.rst``).

Timing is at the slow corner for setup and the fast corner for hold, with the flow's constraints
(``constraints/flow.sdc``) and placement parasitics, unless the row says
otherwise. Clocks are ideal before the tree and propagated after it. Figures that involve an SRAM rest on the typical-only
fakeram views and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - 16 contexts
     - synthesis
     -
     -
     -
     -
     -
     - 83,790 cells, 11,567 um2
     - ``synth-first.rst``
   * - placement trial 1
     - 16 contexts
     - detailed placement
     - -190.7
     - -487.1
     - -3.1
     - 0.10
     - not routed
     - 56.7% placed
     - ``placement-trial.rst``
   * - placement trial 2
     - 12 contexts
     - detailed placement
     - -1281.5
     - -117.3
     - -6.9
     - 0.10
     - not routed
     - 56.8% placed
     - ``placement-trial.rst``
   * - timing fixes, global placement
     - filter split, two-stage admission
     - global placement
     - -107.4 (before repair)
     - -39.7
     -
     -
     - not routed
     -
     - ``timing-rtl.rst``
   * - timing fixes, detailed placement
     - filter split, two-stage admission
     - detailed placement
     - -133.6
     - -80.3
     - -4.6
     -
     - not routed
     - 96,526 cells, 56.5%
     - ``timing-rtl.rst``
   * - ring read registered, global placement
     - ring read register, room precomputed
     - global placement
     - -95.0 (before repair)
     - -13.4
     -
     -
     - not routed
     - 86,201 cells synthesized
     - ``timing-rtl.rst``
   * - ring read registered, setup repair at placement
     - same
     - detailed placement
     - +3.9
     - 0.0
     - -6.5
     -
     - not routed
     - 98,746 cells, 56.5%
     - ``timing-rtl.rst``
   * - pin spacing fixed, final flow
     - same
     - detailed placement
     - +17.3 (func, capture), +158.6 (shift)
     - 0.0
     - -4.1
     -
     - not routed
     - 98,811 cells, 56.5%, SLVT 7.0%
     - ``timing-rtl.rst``
   * - first clock tree, chains west to east
     - same
     - tree and hold repair (stopped at RSZ-0060)
     - -397.4 (before repair)
     - -194.3 (before repair)
     - -89.7
     -
     - not routed
     - 10,369 hold buffers
     - ``clock-tree-first.rst``
   * - first clock tree, chains in arrival order
     - same
     - tree and hold repair (stopped at RSZ-0060)
     - -463.2
     - -376.5
     - -55.9
     -
     - not routed
     - 114,055 instances
     - ``clock-tree-first.rst``
   * - first pass, global route
     - same
     - global route, no repair (global-route parasitics)
     - -621.6
     - -991.6
     - -62.5
     - 0
     - not routed
     - 1,386,322 um routed globally
     - ``route-first.rst``
   * - registered gate enables, branch
     - coarse enables and hold muxes
     - tree, before repair
     - -356.4
     - -432.0
     -
     -
     - not routed
     - 105,485 cells synthesized
     - ``clock-tree-first.rst``
   * - gate reset copies, branch
     - coarse enables, hold muxes, three-stage reset synchronizers
     - tree, before repair
     - -235.5
     - -792.0
     -
     -
     - not routed
     - 105,616 cells synthesized
     - ``clock-tree-first.rst``
   * - first pass, routed and judged
     - 8a26028
     - GDS and partial sign-off
     - -652.9 (func, SS, sign-off)
     -
     - -101.7 (shift, SS)
     - 0
     - 0 router violations; sign-off drc not finished
     - 102,929 cells, SLVT 6.3%
     - ``signoff-first.rst``
   * - tree balance and leaf-order chains, trial
     - 432f168
     - tree and hold repair, no setup repair
     - -216.9
     - -748.8
     - -13.0
     -
     - not routed
     - 135,311 instances, 11,257 hold buffers
     - ``clock-tree-balance.rst``
   * - second pass, make signoff from a clean clone
     - 432f168 (frozen)
     - GDS and the whole sign-off run
     - -386.4 (func, SS, sign-off)
     - -1,488
     - -133.7 (FF, sign-off)
     - 0
     - drc and lvs pass; 0 router violations
     - 136,163 instances
     - ``signoff-second.rst``
   * - SLVT clock tree, lifts by gap, trial
     - 432f168
     - tree and hold repair, no setup repair
     - -227.1
     - -795.2
     - -0.7
     -
     - not routed
     - 130,828 instances, 6,631 hold buffers
     - ``clock-tree-slvt.rst``
   * - arrays mapped at read, merged pairs kept
     - 432f168 (frozen)
     - synthesis; ``--only rtl`` passes (failed before)
     -
     -
     -
     -
     - not routed
     - 105,160 cells (105,616 before)
     - ``rtl-check.rst``
   * - register stages, placement
     - b5fa4b5
     - detailed placement
     - +7.7 (func, capture), +192.0 (shift)
     - 0.0
     - -5.0
     - 0.18
     - not routed
     - 108,118 cells synthesized, 57.5%
     - ``timing-pipeline.rst``
   * - register stages, last commit
     - a445839
     - detailed placement failed (DPL-0036, one flop inside a bitmap macro)
     - -2.8 with a wider displacement, not committed
     - -0.004
     - -6.0
     - 0.10
     - not routed
     - 108,334 cells synthesized
     - ``timing-pipeline.rst``
   * - register stages, SLVT tree, setup repair after the tree and global route
     - a9a6bda
     - global route with repair; hold repair stopped by hand
     - -54.6 (global-route parasitics)
     - -7.2
     - -18.5 at the tree, -112.6 at global route
     - 0
     - not routed
     - 134,162 instances after the tree
     - ``pipeline-tree-grt.rst``
   * - CI run, timed
     - 7404cb2
     - scan stitching after global placement
     - -2.5
     - -0.028
     -
     - 0.18
     - not routed
     - 108,242 cells synthesized
     - ``ci-time.rst``
   * - clock tree by level, builder settings, trials
     - a9a6bda, 3805b95
     - tree stage
     -
     -
     -
     -
     - not routed
     - mean core_clk arrival 505.9 to 653.1 ps
     - ``clock-tree-levels.rst``
   * - placement with a wider legalization reach; global placement reweighted earlier, trial
     - 3805b95
     - detailed placement; global placement
     - +8.8; -82.8 before repair
     - 0; -1.03
     - -6.2
     - 0.184; 0.099
     - not routed
     - 120,052 cells, 57.2%
     - ``placement-repeat.rst``
   * - third pass, register stages to global route; hold repair there, trial
     - 3805b95
     - global route with repair
     - -128.9 (global-route parasitics)
     - -42.1
     - -5.5 at the tree, -71.8 at global route, +5.0 after the trial repair
     - 0
     - not finished
     - 134,711 instances after the tree, 135,213 after global route
     - ``route-third.rst``
   * - own core_clk trunk, gate leaves, trial
     - 3805b95 (placed database)
     - tree, scan order and repair
     - -23.3
     - -0.207
     - -24.4
     -
     - not routed
     - 126,905 instances, 3,483 hold buffers
     - ``clock-tree-trunk.rst``
   * - third pass, routed; sign-off timing; routed repair stage, first run
     - 3805b95
     - detailed route; repair stage unfinished
     - -77.2 (sign-off, func SS); -75.5 (flow extraction)
     - -19.2 (flow extraction)
     - -16.9 at SS, -85.2 at FF (sign-off)
     - 0
     - 0 violations before the repair stage
     - 1,404,857 um of wire
     - ``route-third.rst``
   * - ECO patch step on the routed third pass
     - 3805b95 with ``eco/rtl.patch``
     - patch edits; incremental global route unfinished
     - -69.2 before the patch (SPEF of the routed database)
     - -13.9 before the patch
     - -75.1 before the patch
     -
     - not routed
     - 38 endpoints rewired, 2,482 cells taken, 2,125 removed, 16 spares
     - ``eco-patch.rst``
   * - ECO patch with the read mux kept, routed third pass
     - 3805b95 with ``eco/rtl.patch``
     - patch edits and legalization
     -
     -
     -
     -
     - not routed
     - 38 endpoints rewired, 386 cells taken, none removed, 10 spares
     - ``eco-patch.rst``
   * - placement estimate against extraction on the routed third pass
     - 3805b95
     - analysis of the routed database
     - -68.2 estimated, -73.6 extracted
     -
     -
     -
     -
     - 4,850 nets, 600 endpoints compared
     - ``estimate-correlation.rst``
   * - routed repair, incremental routing trials
     - 3805b95
     - detailed route, first iterations only
     -
     -
     -
     - 0 (trial 4, global route from scratch)
     - 1.5 million at 20% after an in-session extraction; 0 through 40% without edits
     - 5,566 cells added or resized in trial 4
     - ``route-repair-trials.rst``
   * - fourth pass, routed; sign-off timing before the routed repair
     - 28fdb3b (P1 fix, own trunk tree)
     - detailed route; repair stage stopped at DRT-1231, started again
     - -47.6 (sign-off, func SS); -49.0 (flow extraction)
     - -7.4 (flow extraction)
     - +24.3 at SS, -39.4 at FF (sign-off)
     - 0
     - 0 violations before the repair stage
     - 1,416,936 um of wire; 1,377 + 2,033 hold buffers
     - ``route-fourth.rst``
   * - fifth pass, routed; sign-off timing before the routed repair
     - 2c1f4d4 (read select hold mux), split tap nets
     - routed repair and fill (0 violations)
     - -74.8 (sign-off, func SS, before repair); -72.1 before and -56.8 after the repair (flow extraction)
     - -18.7 (flow extraction)
     - -8.5 at FF (sign-off, before repair); +0.3 after the repair (flow extraction)
     - 0
     - 0
     - 127,662 instances after the repair, 49 hold buffers at the tree
     - ``route-fifth.rst``
   * - sixth pass, routed, repaired and streamed; whole sign-off run
     - 23f0ffb (slice with fixed entries, G1 hold terms), gate copy split
     - routed repair, fill and GDS (stream warning let through for this run)
     - -13.0 (global route); -23.4 before and -39.9 after the repair (flow extraction); -42.7 (sign-off, func SS)
     - -0.12 before and -1.21 after the repair (flow extraction); -1.406 (sign-off)
     - -8.1 before and -7.4 after the repair (flow extraction, FF); -6.3 at FF (sign-off)
     - 0
     - 0 from the router; sign-off drc fails after the repair stage (see the record), passes before it
     - 126,843 instances after the repair, 2 hold buffers at the tree
     - ``route-sixth.rst``
   * - seventh pass: the sixth pass's routed database through the repair stage that saves before its extraction; sign-off drc, lvs and routing only
     - 23f0ffb
     - routed repair, fill and GDS (no stream warning)
     - -39.9 after the repair (flow extraction); sign-off timing not run
     - -1.21 (flow extraction)
     - -7.4 (flow extraction, FF)
     - 0
     - sign-off routing, drc and lvs pass (each failed only on its stale pending row)
     - 126,843 instances
     - ``route-seventh.rst``
   * - eighth pass: SLVT tree padding, tie cells, slew margin, hold setup margin
     - 23f0ffb
     - tree to GDS; whole sign-off run: 25 passed, open slack and electrical
     - +1.2 (global route); -20.9 before and -22.6 after the repair (flow extraction); -20.2 (sign-off, func SS)
     - -0.094 before and -0.444 after the repair (flow extraction); -0.345 (sign-off)
     - -18.5 before and +2.2 after the repair (flow extraction, FF); -8.7 at FF (sign-off)
     - 0
     - 0 from the router; sign-off drc, lvs and routing pass
     - 127,626 instances after the repair
     - ``route-eighth.rst``
   * - ninth pass: a second routed repair round on the first round's extraction (``5_4_eco``), eight threads a stage
     - 23f0ffb
     - synthesis to the second round's incremental route; stopped there, no GDS, no sign-off
     - +2.0 (global route); -25.2 before and -21.3 after the first round (flow extraction); -24.7 read by the second round and +2.3 after its repair, before its route
     - -0.386 before and -0.252 after the first round (flow extraction)
     - -16.1 before and -9.5 after the first round; +0.5 after the second round's repair, before its route (flow extraction, FF)
     - 0
     - 0 from the router at ``5_2_route``; 1,758 after the first round's route, the second round's stopped at 17,856
     - 127,416 instances after the first round
     - ``route-ninth.rst``
   * - tenth pass: each routed repair round's detailed route in a session of its own, from the guides alone after a DRT-1231 stop
     - 23f0ffb
     - the ninth pass's ``5_2_route`` through both routed repair rounds, the final stage and GDS; whole sign-off run (clocks, routing and record had not ended when recorded)
     - -24.5 after the first round and -1.0 after the second (flow extraction); setup met in sign-off
     - -0.353 after the first round, -0.003 after the second (flow extraction)
     - -11.3 after the first round, -1.7 after the second (flow extraction, FF); -0.053 at FF (sign-off, 1 endpoint)
     - 0
     - 0 from the router in both rounds; sign-off drc and lvs pass
     - 127,640 instances
     - ``route-tenth.rst``
   * - eleventh pass: the whole flow from synthesis on a new machine, with the last-violation stage (``5_5_fix``)
     - 23f0ffb
     - synthesis to GDS in 3 h 23 min; whole sign-off run, SIGNOFF FAIL: electrical on the removed pending row only, slack open on hold
     - -50.6 after the first round, -5.7 after the second, +0.8 after the last-violation stage (flow extraction); setup met in sign-off
     - -1.082 after the first round, -0.033 after the second, 0 at the end (flow extraction)
     - +1.1, +9.5, +9.5 (flow extraction, FF); -3.2 at FF (sign-off, 7 scan-in endpoints)
     - 0
     - 0 from the router in every stage; sign-off drc and lvs pass
     - 127,503 instances
     - ``route-eleventh.rst``
   * - twelfth pass: the whole flow from synthesis on a new machine, every routed stage with SPEF per corner, and threshold swaps (``5_6_swap``)
     - 23f0ffb
     - synthesis to GDS in 3 h 41 min, swaps and GDS 28 min more; whole sign-off run, SIGNOFF OPEN: size, slack and goals open on their pending rows, setup -2.7 ps at SS and hold -2.6 ps at FF on one endpoint each
     - -21.4 after the route, -21.7 after the first round, -27.3 after the second, -3.6 after the last-violation stage and the swaps (flow extraction)
     - -0.231, -0.224, -0.132, -0.004 (flow extraction)
     - -17.6, -4.5, -1.8, -2.6 (flow extraction, FF)
     - 0
     - 0 from the router in every stage
     - 127,658 instances
     - ``route-twelfth.rst``
   * - ECO on the twelfth pass: the mended key check, the frozen flow's routed rounds, names of the event registers
     - 23f0ffb with ``eco/rtl.patch`` of 43ce0c2
     - patch to GDS; routed rounds to GDS 2 h 8 min on 12 threads; whole ECO sign-off run (see the record)
     - -405.8 after the patch (global route), +7.0 after its repair; -49.6 after the route, -27.3, -7.6 and -2.6 after the two rounds and the last-violation stage (flow extraction); -5.0 at SS (sign-off, 1 endpoint)
     - -0.428, -0.028, -0.003 after the two rounds and the last-violation stage (flow extraction)
     - -98.0 after the route, -45.8, -5.7 and +6.0 (flow extraction, FF); met in sign-off
     - 0
     - 81 after the ECO's route, 0 from each routed round's route; sign-off drc and lvs pass
     - 128,468 instances; 457 cells taken, 49 endpoints rewired
     - ``eco-route-twelfth.rst``
   * - ECO on the twelfth pass laid out again: the patch step's port-buffer rule (16761b7) and the new counter's gate on a tap net (a3d21d1)
     - 23f0ffb with ``eco/rtl.patch`` of 43ce0c2
     - patch to GDS over two working sessions; the second round routed clean by the retry step's third session; whole ECO sign-off run (see the record)
     - -397.8 after the patch (global route), +7.0 after its repair; -49.3 after the route, -27.2, -7.3 and -4.3 after the two rounds and the last-violation stage (flow extraction); -2.2 at SS (sign-off, 1 endpoint)
     - -2.682 after the route, -0.507, -0.054 and -0.004 after the two rounds and the last-violation stage (flow extraction)
     - -9.8 after the repair (placement parasitics); -15.2 after the route, +6.0, -3.2 and +6.7 after the two rounds and the last-violation stage (flow extraction, FF); met in sign-off
     - 0
     - 93 after the ECO's route, 0 after the first round's; 1 after the second round's route from the guides, 0 after the retry; 0 after the last-violation stage's route; sign-off drc and lvs pass
     - 128,375 instances
     - ``eco-route-gate.rst``
