Tenth pass: the detailed route after each repair round from the guides alone
============================================================================

The ninth pass's database up to ``5_2_route`` (RTL of commit 23f0ffb, eight
threads a stage; its stage stamps matched), then the two routed repair
rounds, the final stage and the GDS with the flow of commit 4ead7c7, twelve
threads for the repair rounds and their routes: ``make route gds
FLOW_THREADS=8 ROUTE_THREADS=12``, from 14:50 to 19:04 on one machine.

Cause and fix
-------------

On the ninth pass both rounds' detailed routes stopped at DRT-1231 (a pin
without access point) in their third iteration, and each retry ran in the
session that had stopped. The first round's retry stood at 1,758 violations
from its fourth to its 64th iteration, the count that the stopped attempt
had shown at the moment of the stop. So the router kept the stopped
attempt's state from one ``detailed_route`` to the next in the same session.

Commit 2031ae7 moved each route into a session of its own
(``flow/routed_detail.tcl``), which starts from the round's database saved
after its incremental global route, with the guides. Commit 4ead7c7 made any
session after a DRT-1231 stop remove every signal wire and route from the
guides alone, as stage ``5_2_route`` does. On this pass the first session of
each round, which routes on top of the kept wires, stopped again at
DRT-1231, and the second, from the guides alone, routed clean:

.. list-table::
   :header-rows: 1

   * - round
     - first session (kept wires)
     - second session (guides alone)
   * - first (``5_3_repair``)
     - 34,027 then 2,132 violations; DRT-1231 on
       ``u_reassembly.u_desc_queue.g_bank[1].g_row[7].value[55]`` SI in the
       third iteration, as on the ninth pass
     - 106,375 wires removed; 44,368, 6,592, 3,977, 119, 0 violations;
       1,390,337 um; 1 h 7 min, peak 19.3 GB
   * - second (``5_4_eco``)
     - 13,131 then 850; DRT-1231 on ``u_egress.u_slice.g_entry[2].value[99]``
       D in the third iteration
     - 115,886 wires removed; 44,319, 6,304, 4,040, 101, 1, 0 violations;
       1,390,147 um; 58 min, peak 19.1 GB

A route on top of the kept wires has now stopped at DRT-1231 in four of five
rounds (both rounds of the ninth and of this pass; the eighth pass's single
round routed clean). Commit 5a5022f therefore goes straight to the session
from the guides alone. Its input is the second session's input of this pass,
so the same result is expected; the stages were not run again at that
commit.

Figures
-------

Flow figures: setup at SS and hold at FF with the flow's constraints and its
own extraction of each routed database. Since 2031ae7 the routed session
reads the constraints after the extraction, the order that sign-off and the
second round's load use, so the first round's figure after its route and the
second round's at load now agree.

.. list-table::
   :header-rows: 1

   * - stage
     - tenth pass
     - ninth pass
   * - routed, before the repair rounds (``5_2_route``, the ninth pass's)
     - setup -25.2 ps (TNS -0.386 ns), hold -16.1 ps, 126,052 instances
     - the same
   * - first round's repair
     - 5 tie cells, 149 slew buffers, setup to +0.1 ps before its route,
       1,365 cells added, 23 resized, 12,966 nets rerouted
     - the same
   * - after the first round's route
     - setup -24.5 ps (TNS -0.353 ns), hold -11.3 ps (TNS -0.022 ns), 7 slew
       pins (worst ``place21349`` A, 0.363 ns), 127,416 instances
     - 1,758 router violations
   * - second round's repair
     - slew: 30 nets, 18 buffers; setup: 52 resized (37 of them to another
       threshold voltage), 4 pin swaps, to +4.1 ps with 2 endpoints under
       the 5 ps margin; hold to +0.7 ps (204 endpoints under the 15 ps
       margin at the start, RSZ-0064 at the end); 224 cells added, 49
       resized, 3,679 nets rerouted
     - to +2.3 ps and +0.5 ps; 166 added, 91 resized
   * - after the second round's route (``5_4_eco``, the final database)
     - setup -1.0 ps (TNS -2.8 ps, ``axis_tdata[23]`` and three other
       outputs), hold -1.7 ps (``u_port_filter.g_stage[0].word_value[106]``
       D, one endpoint), 3 slew pins (worst ``place21349`` A, 0.358 ns),
       127,640 instances
     - stopped

Layout picture: ``dtc-routed.png`` (signal and clock wiring, no fill).

Sign-off
--------

``signoff run signoff/dtc.toml -j 6 --record`` on this database, every
check, started at 19:05. Checks finished when this was written (20:20), all
passed: lock, size, structure, design, equiv, coverage, bench, crossings,
rtl, grid, placement, gatesim, lvs (7 of 7 items), drc (3 of 3); not
applicable: frozen, rebuilt, antenna. The slack, electrical, clocks, power,
ir, routing and record checks were still running.

Own checks on this database
---------------------------

Scan shift PASS (16 chains, 23,070 flops, core_clk chains of 1,531 and
1,532, apb_clk chain of 96), SLVT share PASS (8.6% of 116,351 cells),
floorplan and chains PASS (``make check-floorplan``).

``make check-clock-tree`` with sign-off's SS and FF parasitics
(``build/flow/reports/clock_tree.txt``): FAIL with 241 items. core_clk mean
register arrival 375.2 ps at SS (skew 85.2 ps) and 258.8 ps at FF (81.5 ps);
the macros 18.0 to 74.2 ps before the mean at SS, none after it. Port
registers: core_clk 0 of 2,229 over 30 ps at SS (-28.8 to +27.3 ps) and 209
over at FF (-33.3 to +32.5 ps; eighth pass 128, worst +33.3 ps); apb_clk 32
of 86 over at SS (worst -35.1 ps, the ``apb_prdata`` registers), as on the
eighth pass.

Four-state reset simulation PASS (``scripts/check_reset_x.sh``).
