Fifth pass: hold mux on the staging read select, split tap nets, through routing
===============================================================================

This run took main from synthesis through detailed routing in the main build
folder, eight threads a stage and twelve for detailed routing. The RTL is
that of commit 2c1f4d4 (the BWmap staging read select gets its hold mux),
and the tree stage that of commit e148041 with the box fix of the commit
after it: a tap net whose worst load slew is over 70 ps at SS is split onto
a second tap on the same rib, and tap padding moves every tap of a rib.
Sign-off's own timing then ran on the routed database before its repair
stage, with row fill and no repair (``signoff run signoff/dtc.toml -j 2
--only slack,clocks,electrical,parasitics,corners``, own worktree at the
same commit).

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
     - 107,674 cells, 14,512.3 um2
   * - placement (``3_place``), ideal clocks
     - -4.0
     - -0.03
     - -7.5
     - 119,796 standard cells, 57.2%
   * - tree (``4_1_cts``)
     -
     -
     -
     - 45 tap regions, 236 clock gates as 1,905 leaf copies, 56 tap nets split (worst tap load slew 243.8 ps before, 69.9 ps after), mean core_clk register arrival 380.5 ps at SS (fourth pass: 389.0 ps), macros 25.0 to 73.0 ps before the mean
   * - tree, after repair (``4_cts``)
     - -63.6
     - -11.0
     - -7.6
     - 49 hold buffers (fourth pass: 1,377); 125,730 instances
   * - global route, after repair
     - -65.5
     - -13.9
     - +5.0
     - no overflow, 1,644,941 um; 329 slew buffers in 165 nets, 105 hold buffers for 160 endpoints; 126,272 instances
   * - detailed route
     -
     -
     -
     - 0 violations, 1,401,965 um, 29 min 46 s on 12 threads, peak 20.9 GB
   * - routed, flow extraction (``route_before_repair``)
     - -72.1
     - -18.7
     - -9.5
     - hold TNS -0.37 ns
   * - routed, sign-off's extraction and timing, before the repair stage
     - -74.8 (func and capture, SS, 515 endpoints)
     -
     - -8.5 at FF (func, shift, capture; 51 endpoints)
     - electrical: 183 pins over the slew limit at SS, 23 at FF, 2 at TT; clocks: clock slew 61.5 ps against 60 at TT on 2 pins, port skew passes

The tap split removed what the fourth pass saw behind long tap nets. Hold
at FF went from -39.4 ps (493 endpoints, a staging gate copy enable) to
-8.5 ps (51 endpoints, the PLOAM staging scan path), the tree needed 49 hold
buffers instead of 1,377, and the clocks check now fails only on 2 staging
clock pins at 61.5 ps of slew at TT. Slew misses at SS fell from 392 to 183.

Setup got worse. Sign-off's worst path still runs from ``axis_tready`` to the
egress slice's output data (``u_egress.u_slice.out_data[311]``), now at
-74.8 ps against -47.6 ps. The tree's lower mean arrival moves the port
budget with it, while the slice's capture clock was not lifted, so the cause
stays the one of the fourth pass: a 650 ps input budget into a ready
fan-out of several hundred registers. The lasting fix is a shorter ready
fan-out or a slice placed at its ports. Neither was made in this pass.

Routed repair stage
-------------------

The repair stage (commit fde3f58) lifted 23 port capture leaves (register
mean 387.9 ps on its extraction), only as far as each register's output slack
allows, and then counted 1,390 cells added, 103 resized and 0 moved. The
abutting-neighbour rule took 8,940 cells and 9,583 of their nets, so 12,850
nets changed and 11,460 wires were removed, against 110,916 nets with the
3 by 3 bin rule. Its detailed route first stopped at once with ODB-0269, because the
command inside ``tee`` was written in braces and the DRC report path kept an
unexpanded ``$report_dir``. With that fixed (commit ef895b5), the stage ran
to its end on the same database: the incremental detailed route kept every
other wire, met no DRT-1231, and ended with 0 violations in 16 min 50 s on
12 threads (peak 22.9 GB). Row fill followed (``6_final``).

.. list-table::
   :header-rows: 1

   * - flow extraction, slow corner for setup, fast for hold
     - before the repair stage
     - after it
   * - setup WNS (ps)
     - -72.1
     - -56.8
   * - setup TNS (ns)
     - -18.7
     - -11.2
   * - hold WNS (ps)
     - -9.5
     - +0.3
   * - instances
     - 126,272
     - 127,662
   * - pins over the slew limit (flow report)
     - not counted
     - 26

The repair inserted 45 buffers for 57 slew violations and worked on 495
setup endpoints. Setup still misses at the egress slice output data (``u_egress.u_slice.out_data[334]``, -56.8 ps). Sign-off
has not been run on the repaired database.

Not run in this pass: sign-off of the repaired database, the whole ``make signoff``, the views and the ECO route.
