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
check, started at 19:05 beside the ECO's run. When this was written (21:45,
2 h 40 min in) the clocks, routing and record checks had not ended.
Lock, size, structure, design, equiv, coverage, bench, crossings, rtl, grid,
placement, gatesim, lvs (7 of 7 items), drc (3 of 3), mutants, power (4 of
4), macros, parasitics, corners (14 of 14) and ir (2 of 2) passed. Frozen, rebuilt and
antenna were not applicable. Two checks are open:

.. code-block:: text

   OPEN  electrical   16 of 19 items passed, 7460 s
           fail slew/func/SS: 3 pins over; worst place21349/A 0.3585 ns (at most 0.32), place21348/A 0.3504 ns (at most 0.32)
   OPEN  slack        51 of 54 items passed, 7468 s
           fail hold/func/FF: -5.3e-05 ns (at least 0), u_delineate.hdr_data[55]$_DFF_P_/QN to u_port_filter.g_stage[0].word_value[106]$_DFF_P_/D; 1 of 51221 endpoints miss, by 5.3e-05 ns in all

Shift and capture fail the same items. Every setup item passed, in every
mode at every corner; the eighth pass had missed setup by 20.2 ps. The third
slew pin is ``place21341`` A at 0.342 ns. The rows of ``signoff/pending``
now give these figures.

Hand-off views
--------------

``make -j2 views`` built the views of this database from sign-off's
parasitics and read each back (``build/views/dtc/check.txt``, ``views:
PASS``). It gave a LEF of 417.744 x 214.920 um with 828 signal pins, whose
29 pin groups match the pin map, and Liberty models for func, shift and
capture at SS and FF. The netlist links with 116,381 instances, the SPEF at
SS and FF has 119,568 nets, and there is an SDC for each mode. Timed on the
views' netlist and SPEF, func and capture read setup -1.2 ps and hold
-0.1 ps, and shift +223.5 ps and +11.5 ps. Every fast model's clock-to-output
arc is under 90% of the slow one's.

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
