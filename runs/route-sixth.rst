Sixth pass: egress slice with fixed entries, through routing and sign-off
=========================================================================

This run took main from synthesis to GDS in the main build folder, eight
threads a stage and twelve for detailed routing. The RTL is that of commit
23f0ffb, and the flow that of commit b7f4ab5 with the stream step of the
commit after it.

Cause and fix
-------------

Sign-off's worst setup path of the fifth pass ran from ``axis_tready`` to the
egress slice's output data (-74.8 ps at SS in func and capture, 515
endpoints). The slice moved every beat from its skid entries into one output
register, and ``axis_tready`` selected that register's next value, so the
ready input fanned out to the load select of 382 flops within its 350 ps. The
specification has ``axis_tready`` drive only the slice's control. The slice
now writes each beat into one of four fixed entries and leaves it there, and
a one-hot read select picks the entry at the outputs. Ready reaches only the
read select, the count and the valid flag. The first placement of that RTL
(commit df03c82) read -64.5 ps from the single read select flop, through a
buffer tree of 382 loads, to ``axis_tdata[209]``, so the select is kept as 16
copies of 24 output bits each (commit 23f0ffb).

The same RTL carries the hold terms of design review row G1 (commit b44112c),
and the tree stage splits a clock gate copy whose registers see more than
60 ps of clock slew at SS like a buffer leaf (commit b7f4ab5, six leaf nets
split in the first round).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - figure
   * - synthesis
     -
     -
     -
     - 108,212 cells, 14,571.2 um2
   * - placement (``3_place``), ideal clocks
     - -5.4
     - -0.005
     - -5.2
     - 119,560 standard cells, 57.2% (fifth pass: -4.0 ps)
   * - tree (``4_1_cts``)
     -
     -
     -
     - 48 tap regions, 236 clock gates as 1,859 leaf copies, 56 tap nets split (worst tap load slew 198.9 ps before, 69.3 ps after), 674 leaf balance buffers, mean core_clk register arrival 390.6 ps at SS, macros 28.7 to 68.3 ps before the mean
   * - tree, after repair (``4_cts``)
     - -1.3
     - -0.001
     - -2.0
     - 2 hold buffers, 708 slew buffers; 125,258 instances (fifth pass: -63.6 ps)
   * - global route, after repair
     - -13.0
     - -0.07
     - +0.7
     - no overflow, 1,617,315 um; 308 slew buffers in 158 nets; 125,749 instances (fifth pass: -65.5 ps)
   * - detailed route
     -
     -
     -
     - 0 violations, 1,385,707 um, 28 min 4 s on 12 threads, peak 20.7 GB
   * - routed, flow extraction, before the repair stage
     - -23.4
     - -0.12
     - -8.1
     - worst setup at the write data of a port filter bitmap macro (17 endpoints); fifth pass -72.1 ps
   * - routed, flow extraction, after the repair stage
     - -39.9
     - -1.21
     - -7.4
     - 38 slew buffers, 19 cells swapped to a faster threshold, 18 hold buffers; incremental route 0 violations in 16 min 55 s (peak 22.4 GB); 126,843 instances

The tree stage now meets setup within 1.3 ps and global routing within
13.0 ps, against -63.6 and -65.5 ps in the fifth pass.

The repair stage made setup worse. Its setup repair ended at +0.8 ps on its
own estimate, and its hold repair, with a 15 ps margin at FF, then put two
hold buffers (``hold30492`` and ``hold30398``, ``BUFx2`` at RVT)
on the ``axis_tready`` paths to the read select copies. At SS they add 41.3
and 28.5 ps. After the incremental route the copies read -39.9 ps, while the
same paths keep 33.2 and 40.0 ps of hold slack at FF::

   axis_tready (in)                              1060.8
   input24899/Y (BUFx12f_ASAP7_75t_SL)            1082.0
   _172509_/Y (NAND2x2_ASAP7_75t_SL)               1141.1
   hold30492/Y (BUFx2_ASAP7_75t_R)                 1251.1
   _174018_/Y (OA211x2_ASAP7_75t_R)                1299.2
   hold30398/Y (BUFx2_ASAP7_75t_R)                 1327.8
   read_copy[11][3]/D  required 1287.4            slack -39.9

At SS the setup check takes the copies' clock at 349.5 ps (early and
derated) against the 402.7 ps from which the input budget counts. At FF the
hold check takes it at 284.5 ps against 220.2 ps, which is why the hold
repair saw these paths. The launch reference reaches its register through
five padding buffers at RVT and the copies through SLVT taps, which likely
scale differently between the corners. This was not checked further.

Trial: hold buffers with a setup margin
---------------------------------------

A second run of the repair stage on the same routed database (own worktree,
commit on a branch that did not land) gave the hold repair a 20 ps setup
margin. It then inserted no hold buffer at all (hold -6.1 ps on its own
estimate), and its incremental route again ended with 0 violations, in
32 min 41 s on six threads (peak 21.6 GB).

.. list-table::
   :header-rows: 1

   * - flow extraction after the repair stage
     - hold margin 15 ps (main)
     - and setup margin 20 ps (trial)
   * - setup WNS (ps)
     - -39.9
     - -33.6
   * - setup TNS (ns)
     - -1.21
     - -0.53
   * - hold WNS (ps)
     - -7.4
     - -7.2
   * - pins over the slew limit (flow report)
     - 52
     - 71

Without hold buffers the read select copies still miss (-33.6 ps at
``read_copy[4][3]``, whose clock is 23 ps earlier than that of
``read_copy[11][3]``), so the buffers were not the whole cause. The copies
capture ``axis_tready`` and launch the AXI-Stream data, so the port capture
lift of the repair stage, which may take no more than a register's output
slack, cannot move them. The margin gains 6 ps of WNS and costs every hold
buffer, and it was not taken into main.

Sign-off
--------

The verdict was ``SIGNOFF FAIL dtc (not signed off): 21 passed; failed: rtl,
routing, drc, lvs, record; open: slack, clocks, electrical``.

Sign-off ran every check on the repaired, filled and streamed database
(``signoff run signoff/dtc.toml -j 4``, over 2 hours). The stream step was let
through on its joined-path warning for this run only (see below).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, structure, design, equiv, bench, coverage, crossings, gatesim, grid, power, ir, macros, placement, mutants, parasitics, corners, sdc, constrained, exceptions, goals
     - PASS
     - crossings 10 of 10, gatesim 24 of 24, mutants 26 of 30 and 17 of 20, power 103.09 mW
   * - rtl
     - FAIL
     - every item passes; the pending row of the second pass matched nothing and is removed
   * - slack
     - open
     - func and capture setup -42.7 ps at SS, ``axis_tready`` to ``u_egress.u_slice.read_copy[11][3]``, 70 endpoints, -1.406 ns in all; hold -6.3 ps at FF in every mode, ``u_port_filter.g_stage[1].word_value[91]``, 1 endpoint
   * - electrical
     - open
     - slew over 0.32 ns on 52 pins at SS, 23 at TT, 48 at FF, worst ``u_frame_sync.ploam_end[12]`` D at 0.4115 ns (SS)
   * - drc
     - FAIL
     - 18 database wires missing from the GDS; M2.S.6 (576), M3.S.6 (3,674), M4.S.2 (2), V1.M2.EN.2 (33,273) and V1.S.3 (29) in 185 of 924 windows
   * - lvs
     - FAIL
     - the same 18 missing wires
   * - routing
     - FAIL
     - corner spacing on M2 (1,342), M3 (9,951), M4 (2,403), M5 (235) and M6 (7), min area on M2 (35,121), end-of-line spacing on M3 and M4; the router reported 0 violations
   * - record
     - FAIL
     - the figures moved from the second pass's record (setup -42.7 against -386.4 ps, hold -6.3 against -133.7 ps, 103.09 against 96.885 mW, 108,212 against 105,616 cells)
   * - clocks
     - open
     - clock slew 64.9 ps against 60 at TT on 6 register clock pins (worst ``u_ploam.g_staging[8].value[18]``); port skew passes at every corner

The stream step stopped on 22 warnings of the form ``Joining path (or parts
of it) because of short-edged begin or end segments (layer M2 ...)``. The
paths are wires of the repair stage's incremental route with a last segment
of a few nanometres, for example ``( 142500 * ) ( 142497 * 0 )``. The
missing wires of drc and lvs lie at the same points (M2 at 142.494 72.783 um
against a joined path at 142.713 72.783 um), so the warning stops the stream
rule again. The stream of the database before the repair stage has no such
warning, and that database, filled in its own worktree, passes ``signoff run
signoff/dtc.toml --only drc`` (3 of 3 items, the same 185 windows), so the
markers come with the repair stage.

A second trial on the same routed database (branch not landed) removed every
signal wire after the repair and routed the whole block again on its guides.
The router ended with 0 violations in 31 min 20 s on twelve threads, setup
read -40.7 ps and hold -6.4 ps on the flow's extraction, and the stream again
joined 24 M2 paths. ``signoff run --only drc,lvs`` on it found 22 lost wires,
M2.S.6 (624), M3.S.6 (3,846), M4.S.2 (4), M2.S.2 (1), V1.M2.EN.2 (33,717)
and V1.S.3 (34), with the first markers at the same points as in the main
run, for example V1.M2.EN.2 at (114.81, 114.80). The markers therefore come
from what the repair stage changes in the cells or their placement, not from
the incremental route. That cause has not been found.

Own checks on the same database, with sign-off's SPEF where needed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scripts/check_scan.sh``)
     - PASS, 16 chains, 23,070 flops
   * - SLVT share
     - PASS, 8.4% of 115,558 cells
   * - floorplan and pins
     - PASS, 54.66%
   * - four-state reset
     - PASS
   * - clock tree (``make check-clock-tree``)
     - FAIL: core_clk mean 376.1 ps at SS with 70.4 ps of skew, macros 27.8 to 73.6 ps before the mean; port registers within 30 ps at SS (-26.2 to +16.6 ps) but 480 of 2,229 over at FF (worst +38.8 ps, the read select copies), and 32 of 86 apb_clk port registers over at SS (worst -34.3 ps)

Not run in this pass: the hand-off views, the bad-input cases of the own
checks, the ECO's route and sign-off (its repair step stopped at RSZ-0074,
see the README), and ``make signoff`` as one command.
