Eleventh pass: the whole flow from synthesis, and a last-violation stage
========================================================================

The RTL of commit 23f0ffb from synthesis to GDS on a new machine, whose build
folder started empty, with the flow of commit 53ba3fd (the last-violation
stage ``5_5_fix`` came in with commit 8845f45 and three after it, all before
the run reached that stage; the earlier stages' files did not change): ``make
build/flow/5_2_route.spef FLOW_THREADS=8 ROUTE_THREADS=12``, then ``make route
gds`` with the same counts, from 22:40 to 02:03 (3 h 23 min).

The last-violation stage
------------------------

The two routed repair rounds leave a few misses that the resizer does not
take. On the tenth pass these were one hold endpoint at FF, where the second
round's hold repair stopped under its margin because its setup margin kept
buffers off the path, and three pins over the slew limit at SS, which stayed
over after both rounds' slew repair. Stage ``5_5_fix``
(``flow/route_fix.tcl``, ``flow/route_fix_procs.tcl``) loads the second
round's database with its own extraction and mends each miss with a named
cell, written with its reason to ``reports/route_fix.txt``:

- slew: each net with load pins within 10% of the 320 ps limit at SS gets a
  ``BUFx4f`` at the centre of those pins, which then drives them alone, if
  they keep 30 ps of setup slack; its driver, where it is a buffer or an
  inverter, takes the next drive of at least twice its own;
- setup: a third pass of the resizer, now that the second round's cells have
  their wires and extracted parasitics;
- hold: each endpoint under 5 ps at FF gets a ``BUFx2`` in front of the input
  pin of its path with the most setup slack, if that pin has 30 ps.

The stage then routes on top of the kept wires, with every net's guides, as
the ECO's route does; a session from the guides alone follows if that one
stops or has not routed clean in 20 iterations. On the stock gcd design (a
tight slew and hold target, to make edits) the stage added 3 cells, resized
1, and routed them clean in four iterations.

Figures
-------

Flow figures: setup at SS and hold at FF with the flow's constraints; on the
routed database, with the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - eleventh pass
     - ninth and tenth pass
   * - synthesis to the tree (``4_cts``)
     - 25 min; setup +3.1 ps, hold +7.4 ps, 125,533 instances
     - the same figures
   * - global route (``5_1_grt``)
     - setup +0.6 ps, hold +1.2 ps, no overflow, 1,626,814 um, 126,100
       instances
     - +2.0 ps, +4.2 ps, 1,626,098 um, 126,052 instances
   * - detailed route (``5_2_route``)
     - 43,524, 5,812, 3,874, 100, 8, 8, 0 violations; 1,392,665 um; 34 min
       25 s, peak 20.9 GB
     - 1 h 15 min, 1,393,702 um (another machine)
   * - routed, before the repair rounds
     - setup -25.4 ps (TNS -0.270 ns), hold -8.3 ps, 112 pins over the slew
       limit
     - -25.2 ps, -16.1 ps
   * - first round (``5_3_repair``)
     - 5 tie cells, 132 slew buffers, 1,266 cells added, 29 resized, 12,820
       nets changed or beside them; route from the guides alone 0 violations
       in 35 min 36 s, peak 19.3 GB; after it setup -50.6 ps (TNS -1.082 ns,
       ``axis_tready`` to the egress slice's read select copies), hold
       +1.1 ps, no slew pin, 127,365 instances
     - setup -24.5 ps, hold -11.3 ps, 7 slew pins
   * - second round (``5_4_eco``)
     - 12 slew buffers on 21 nets; setup -50.6 to +4.8 ps by 112 resized
       (87 to another threshold voltage), 4 pin swaps and 1 clone; hold to
       -0.2 ps with 1 buffer (RSZ-0064); 122 cells added, 98 resized, 2,925
       nets; route from the guides alone 0 violations in 32 min 18 s; after
       it setup -5.7 ps (TNS -33.0 ps), hold +9.5 ps, no slew pin, 127,487
       instances
     - setup -1.0 ps, hold -1.7 ps, 3 slew pins
   * - last-violation stage (``5_5_fix``)
     - slew: 120 pins within 10% of the limit on 16 nets, 16 buffers, 10
       drivers resized; setup: 14 resized (11 to another threshold voltage),
       to +2.5 ps before the route; hold: no endpoint under 5 ps; 16 cells
       added, 21 resized, 540 nets changed or beside them; route on top of
       the kept wires 2,302, 72, 29, 0 violations in 11 min 40 s; after it
       setup +0.8 ps (TNS 0), hold +9.5 ps, no slew pin, 127,503 instances
     - no such stage

The tree stage's report (setup, hold, instance count) matched the ninth
pass's at the same thread count; the earlier stages were not compared.
Global routing did not match: its figures and
instance count differ from the ninth pass's, with the same flow files, so
every later stage differs from the tenth pass's. The cause was not looked
for; the runs of this pass are what the figures below rest on.

The first round's route left -50.6 ps on the same paths as on the eighth
pass, from ``axis_tready`` to the read select copies, twice the tenth pass's
-24.5 ps. The second round took it to -5.7 ps after its route, and the
third resizer pass of the last-violation stage to +0.8 ps.

Layout picture: ``dtc-routed.png`` (signal and clock wiring, no fill).

Sign-off
--------

``signoff run signoff/dtc.toml -j 8 --record`` on this database, every
check, started at 02:03. The ECO stage ran beside it at a lower priority
(``nice``). It ended at 03:50 after 1 h 47 min: ``SIGNOFF FAIL dtc (not
signed off): 26 passed; failed: electrical; open: slack``. Lock, size,
structure, design, equiv, placement, bench, coverage, lvs (7 of 7 items),
crossings, rtl, gatesim, drc (3 of 3), mutants, grid, power (4 of 4),
parasitics, corners (14 of 14), ir (2 of 2), exceptions, clocks (21 of 21),
constrained, sdc, macros (15 of 15), routing (6 of 6) and goals passed;
frozen, antenna, rebuilt, levels, faults and record were not applicable
(record wrote 18 figures to ``runs/signoff.csv``: setup slack +0.000204 ns,
hold slack -0.003209 ns, power 103.888 mW, wire length 1,388,270 um).

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 3800 s
           fail pending/*: nothing fails under the pending row dtc:electrical:*: remove the row
   OPEN  slack        51 of 54 items passed, 3805 s
           fail hold/func/FF: -0.003209 ns (at least 0), u_ploam.g_staging[19].value[22]$_DFF_P_/QN to u_ploam.g_staging[22].value[28]$_DFF_P_/SI; 7 of 51221 endpoints miss, by 0.01052 ns in all

Every slew, capacitance and fanout item passed, in every mode at every
corner: the only electrical miss is the pending row, which commit 097dae0
removed while the run went on (the run had read the row at its start). Setup passed in every mode at every corner. Shift and capture fail
the same hold item as func.

Hold: the flow's extraction and sign-off's
------------------------------------------

The seven hold misses are scan-in pins of the PLOAM staging registers, each
fed straight from the QN of the chain's previous register under another
clock gate. The same path, timed in openroad on the final database with
``constraints/func.sdc`` at FF, reads +18.9 ps with the flow's extraction
(``5_5_fix.spef``) read once, as the routed stages read it, and -3.2 ps
with sign-off's (``parasitics/FF.spef``) read for each corner. The capture
clock makes the difference: from ``clkbuf_core_clk_tap_13`` through the gate
``clkbuf_split_1_16`` it arrives at 246.7 ps in the first reading and at
278.1 ps in the second.

The two files hold the same parasitics: a fresh extraction of the final
database in the flow's way is byte for byte sign-off's ``FF.spef`` (but for
its date), and ``5_5_fix.spef`` differs from it only in the names of the
fill cells. Read with ``read_spef -corner slow`` and ``-corner fast``, the
flow's file gives the same -3.2 ps. So the cause is the flow's reading: the
routed stages read their SPEF once, without ``-corner``, with two corners
defined, and the fast corner's hold came out up to 22 ps too good on these
paths. Every routed hold repair of the flow, in this pass and the ones
before it, was timed so at FF. Commit f3f5ec0 reads the SPEF for each
corner in the routed stages (``read_routed_spef`` in ``flow/routed.tcl``)
and at the ECO's start (``eco/patch.tcl``).
``scripts/estimate_correlation.tcl``, which compares setup at SS, still
reads its SPEF once.

The corrected stage ``5_5_fix`` (flow of commit f3f5ec0) ran again on this
pass's second-round database, in a build folder of its own (``build/trial``,
eight threads, beside the ECO run). On load it read setup -5.7 ps and hold
-3.4 ps (TNS -11.1 ps) at FF, close to sign-off's -3.2 ps, where the stage
as first run had read +9.5 ps. It put 17 slew buffers on 121 pins within
10% of the limit; its resizer took setup to +2.0 ps before the route; its
hold step put a ``BUFx2`` in front of 14 endpoints under 5 ps, each with
over 700 ps of setup slack at its pin (scan-in paths). In all 30 cells
added, 22 resized, 751 nets changed or beside them; the route on top of the
kept wires went 3,359, 149, 72, 0 violations in 18 min 14 s. After it, on
its extraction read for each corner: setup +1.8 ps, hold +4.6 ps, no slew
pin, 127,517 instances.

Its database then replaced ``5_5_fix`` of the main build, and ``make route
gds`` with ``-o`` on every earlier routed stage and SPEF rebuilt only the
final stage and the GDS (from 04:11), followed by a whole sign-off run
(``-j 10 --record``). The earlier stages of this final database therefore
come from the flow of commit 53ba3fd, and its last stage from f3f5ec0.
Own checks on this database
---------------------------

- Scan shift PASS: 16 chains, 23,070 flops, core_clk chains of 1,531 and
  1,532, apb_clk chain of 96 (``scripts/check_scan.sh``).
- Four-state reset simulation PASS (``scripts/check_reset_x.sh``).
- Floorplan and chains PASS (``make check-floorplan``), and its bad input
  fails as it should (``make check-floorplan-fault``: core_clk moved to the
  east edge).
- SLVT share PASS: 8.6% of 116,214 cells.
- Clock tree FAIL (``make check-clock-tree`` with sign-off's SS and FF
  SPEF, 94 failures): core_clk mean register arrival 376.7 ps at SS (skew
  84.9 ps) and 260.3 ps at FF (83.0 ps); macros 14.4 to 71.6 ps before the
  mean at SS, none after it. Port registers: core_clk 0 of 2,229 over 30 ps
  at SS (-26.3 to +27.6 ps) and 62 over at FF (-30.7 to +32.8 ps; tenth
  pass 209), the late ones on the egress slice's output entries; apb_clk 32
  of 86 over at SS (worst -34.2 ps, the ``apb_prdata`` registers), none at FF.

Hand-off views
--------------

``make -j2 views`` on this database, with sign-off's parasitics:
``views: PASS`` (``build/views/dtc/check.txt``). Liberty for func, shift and
capture at SS and FF, 830 pins; the netlist links with 116,244 instances and
828 ports; SPEF at SS and FF with 119,431 nets; an SDC for each mode. Timed
on the views' netlist and SPEF, func and capture read setup +1.5 ps and
hold -3.2 ps, shift +222.6 ps and +12.3 ps. Every fast model's
clock-to-output arc is under 90% of the slow one's (at most 0.701).

Sign-off of the corrected database
----------------------------------

``signoff run signoff/dtc.toml -j 10 --record`` on the database whose last
stage came from commit f3f5ec0, started at 04:15. When this was written
(05:45) power, ir, clocks, exceptions, constrained, sdc, macros, routing and
record had not ended; by 06:11 power (4 of 4), exceptions, constrained,
clocks (21 of 21), sdc, macros (15 of 15) and ir (2 of 2) had passed. The
run ended at 06:15 (7,143 s): ``SIGNOFF OPEN dtc (not signed off): 27
passed; open: slack``, routing 6 of 6 passed, and record wrote
``runs/signoff.csv``. Lock, size, structure, design, equiv, crossings,
bench, coverage, grid, placement, gatesim, lvs (7 of 7 items), rtl,
mutants, drc (3 of 3), parasitics, electrical (19 of 19) and corners (14 of
14) passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 3865 s
   OPEN  slack        52 of 54 items passed, 3871 s
           fail setup/func/SS: -0.00069 ns (at least 0), axis_tready to u_egress.u_slice.read_copy[4][3]$_SDFFCE_PN0P_/D; 1 of 51228 endpoints miss, by 0.00069 ns in all
           fail setup/capture/SS: -0.00069 ns (at least 0), axis_tready to u_egress.u_slice.read_copy[4][3]$_SDFFCE_PN0P_/D; 1 of 51032 endpoints miss, by 0.00069 ns in all

Hold is met in every mode at every corner: the 7 scan-in misses and the
other hold endpoints that the corrected stage buffered are gone. Setup
misses by 0.69 ps on one endpoint, on the path from ``axis_tready`` that the
first routed round had left at -50.6 ps. The flow read +1.8 ps on the same
extraction, and so did the views' timing (``make -j2 views`` on this
database: ``views: PASS``, func setup +1.8 ps, hold +4.6 ps; shift
+222.7 ps and +12.3 ps).

Own checks on this database: scan shift PASS (16 chains, 23,070 flops),
floorplan PASS, SLVT share PASS (8.6% of 116,228 cells); clock tree FAIL
(91 failures: core_clk 59 port registers over 30 ps at FF, -30.7 to
+32.5 ps, none at SS; apb_clk 32 at SS, -34.2 ps). The four-state reset
check reads the RTL only and passed above.
