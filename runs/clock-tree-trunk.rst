Clock tree with an own trunk
============================

The ``core_clk`` tree is now built by the flow itself down to the registers,
and the tree builder is left with ``apb_clk`` alone. The mean register arrival
at SS fell from 505.9 ps to 387.0 ps after the tree stage (``FLW-0040``, late
arrival with placement parasitics), with less skew and all macros ahead of the
register mean. The trials below ran the tree stage of commit bee6f78 (before)
and of this change (after) on the placed database of commit 3805b95, three
threads each, followed by ``flow/scan_order.tcl`` and ``flow/cts_repair.tcl``.

Cause
-----

``runs/clock-tree-levels.rst`` found the depth of the stock tree to be the
cost. The tree builder treats the 238 clock gates as macro sinks and builds a
binary tree over them, six to seven levels of BUFx24 at about 27 ps each,
and a tree of two to five levels under every gate, because the delineation,
port filter and reassembly gates clock 300 to 900 registers spread over up to
190 um. The port net took another 61 ps, and 105 delay buffers in series
balanced the ungated registers against the deepest gate.

Fix
---

``flow/cts.tcl`` builds four parts itself:

- Regions. The 22,911 register clock pins are grouped by k-means on their
  positions, seeded on an 8 by 6 grid over the core, and 44 of the 48
  groups kept registers. Each region has one BUFx24 tap.
- Leaves. Each gate's registers in a region are split in halves by k-means
  until a group holds at most 28 registers within 45 um (half perimeter), and
  every group gets its own copy of the gate (ICGx5 of SLVT), placed among its
  registers and hung on the tap. The 236 ``core_clk`` gates became 1,821 gate
  leaves, and the ungated registers got 96 BUFx24 leaves. Every register sits
  two stages below its tap.
- Trunk. BUFx24 trunk buffers stand every 100 um along the corridor at the
  height of the clock pin, from the west edge up to one step short of the
  east-most tap (four buffers). Every tap has a rib buffer beside a trunk
  buffer, so that the trunk nets carry little more than the trunk. A rib hangs
  on the trunk buffer from which its tap is reached first, counting the rib
  wire as L^2/600 ps (the M5 values of the platform). The four trunk
  buffers carry 21, 8, 11 and 4 ribs, from west to east.
- Tap balance. The taps near the pin see the clock about 200 ps before the
  east ones. Each early tap gets delay buffers in front of it, one a round,
  chosen by the gap so that none overshoots, against the latest tap's mean of
  the first round (395.8 ps), which took 146 buffers in six rounds. The leaf balance
  that follows is unchanged (764 lifts, against 1,280 before).

The macro feed and the leaf slew split are unchanged. The double-width rule
now goes on the port net, the trunk and the ribs (49 nets), not on the tap
nets, which spread among the registers.

The tree builder's clock net repair, which runs on every clock net, put 20
repeaters (18 of them BUFx12f) on long rib and padding wires.

The level tables of the tree stage (``reports/cts_levels.txt``), before and
after. After the change one level holds trunk, rib, padding and tap buffers
together, as their depth differs by region. Most registers now sit at levels
7 to 10, against 12 to 15 before, and the port net takes 7 ps instead of 61.

.. code-block:: text

   before
   level   nets  gates    fanout   regs    wire um   cell ps   wire ps   sink ps  drivers
       0      1      0       1.0      0      117.9       0.0      60.5      60.5  port:1
       1      1      0       2.0      0      100.8      29.8      12.8     103.2  BUFx12f_SL:1
       2      2      0       1.5      0       31.8      30.6       2.4     136.1  BUFx24_SL:2
       3      3      0       1.0      0       24.8      24.4       3.0     167.4  BUFx24_SL:3
       4      3      0       1.3      0       27.0      23.8       2.8     194.0  BUFx24_SL:3
       5      4      0       1.5      0       34.9      24.0       3.4     225.0  BUFx24_SL:4
       6      6      0       2.2      1       35.5      25.6       3.3     257.6  BUFx24_SL:6
       7     12      0       2.2      2       32.9      25.6       3.2     292.4  BUFx24_SL:12
       8     24      6       2.0      1       36.2      25.5       4.5     325.9  BUFx24_SL:18, ICGx1_SL:6
       9     46      5       2.3      0       25.5      28.3       2.5     361.0  BUFx24_SL:41, ICGx1_SL:5
      10    104     51       2.0      4       20.1      24.7       2.7     394.6  BUFx24_SL:51, ICGx1_SL:51, BUFx6f_SL:2
      11    208     47       4.1     86       31.6      28.4       4.9     430.3  BUFx24_SL:159, ICGx1_SL:47, BUFx6f_SL:2
      12    770     55       4.0   1943       10.5      29.7       1.3     469.6  BUFx24_SL:673, ICGx1_SL:55, BUFx6f_SL:27
      13   1117     63       6.5   6139       19.7      26.3       1.9     486.8  BUFx24_SL:562, BUFx6f_SL:414, BUFx4_SL:73
      14   1162     10       8.3   8920       19.9      26.0       1.7     496.9  BUFx24_SL:787, BUFx6f_SL:359, ICGx1_SL:10
      15    712      0       9.4   6652       25.2      25.3       2.0     510.8  BUFx24_SL:367, BUFx6f_SL:345
      16     75      0      10.7    806       13.3      21.4       0.7     515.6  BUFx6f_SL:55, BUFx24_SL:20

   after
   level   nets  gates    fanout   regs    wire um   cell ps   wire ps   sink ps  drivers
       0      1      0       1.0      0        4.5       0.0       7.0       7.0  port:1
       1      1      0      22.0      0       99.6      37.3       6.5      50.9  BUFx24_SL:1
       2     22      0       1.4      0       97.9      32.3      15.9      99.1  BUFx24_SL:22
       3     30      0       1.4      0       55.3      37.0       9.1     148.6  BUFx4_R:14, BUFx24_SL:9, BUFx12f_SL:7
       4     41      0       1.1      0       42.1      35.5       7.6     197.8  BUFx4_R:24, BUFx24_SL:12, BUFx12f_SL:5
       5     44      0       2.9      0       29.7      36.3       5.6     241.3  BUFx4_R:32, BUFx12f_SL:6, BUFx24_SL:5
       6    128     80       6.5    428       16.0      36.7       1.7     341.3  ICGx5_SL:80, BUFx4_R:22, BUFx4_SL:9
       7    405    311      10.9   3857       19.5      36.3       1.3     378.4  ICGx5_SL:311, BUFx6f_SL:60, BUFx24_SL:21
       8    553    454       7.3   2997       17.6      34.7       1.3     376.9  ICGx5_SL:454, BUFx6f_SL:52, BUFx24_SL:43
       9   1018    765       8.1   7660       14.5      32.9       0.8     381.8  ICGx5_SL:765, BUFx6f_SL:204, BUFx24_SL:49
      10    597    197      11.0   6468       15.9      26.3       0.7     387.4  BUFx6f_SL:382, ICGx5_SL:197, BUFx24_SL:16
      11    114     14      12.9   1459       10.9      22.1       0.5     390.1  BUFx6f_SL:98, ICGx5_SL:14, BUFx24_SL:2
      12      6      0      10.3     62       12.2      19.4       0.4     400.8  BUFx6f_SL:6

Results
-------

Arrivals are at SS unless marked, with placement parasitics and clock wires at
the M5 values as in the tree stage. The mean, percentiles and latest register
are late arrivals with the flow's constraints, timed again on the saved
database (the stage's own ``FLW-0040`` read 505.9 and 387.0 ps). Slew at TT
was read with the typical libraries alone. Skew, port registers and macros
are from ``scripts/check_clock_tree.tcl`` (arrival midway between early and
late, ``constraints/func.sdc``) run with ``set_wire_rc -clock -layer M5``
added after the platform's RC, because the check as committed estimates
clock wires at the platform's default (51 ohm/um, against 19 for M5) when no
SPEF is given. Run as committed, it read a mean of 555.7 ps before and
409.5 ps after, but the new tree, with its long trunk and rib wires, is the
more sensitive to that resistance: its skew read 138.6 ps at SS against
125.5, and 597 port registers at SS and 888 at FF lay over 30 ps from the
mean (-50.9 to +62.6 ps and -64.6 to +96.4 ps), against 2 and 47 before.

.. list-table:: after the tree stage (4_1_cts)
   :header-rows: 1

   * - figure
     - before
     - after
   * - mean register arrival (ps)
     - 506.5
     - 390.2
   * - 1st and 99th percentile (ps)
     - 493.9, 548.5
     - 379.0, 413.3
   * - latest register (ps)
     - 571.2
     - 422.6
   * - skew at SS and FF (ps, check)
     - 85.9, 70.1
     - 46.5, 66.9
   * - port registers against the mean at SS (ps, check)
     - -13.0 to +35.1, 1 over 30
     - -12.1 to +4.9, none over 30
   * - the same at FF
     - -9.6 to +32.6, 1 over 30
     - -24.6 to +34.5, 45 over 30
   * - macros against the mean, latest at SS and FF (ps, check)
     - +32.6, +25.7
     - -3.2, -8.5
   * - clock-pin slew, worst at SS (ps)
     - 58.8
     - 69.2 (282 pins over 60)
   * - clock-pin slew, worst at TT (ps)
     - 56.5
     - 50.9
   * - clock buffers, clock gates
     - 4,032, 239
     - 1,157, 1,823
   * - setup WNS, TNS (ps)
     - -59.8, -28,633
     - -261.3, -27,611
   * - hold WNS, TNS (ps)
     - -71.7, -69,271
     - -55.5, -15,138
   * - instances
     - 125,735
     - 122,821

.. list-table:: after scan order and repair (4_cts)
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold endpoints found, hold buffers
     - 4,549, 8,911
     - 2,008, 3,483
   * - setup WNS, TNS (ps)
     - -18.9, -270.1
     - -23.3, -206.6
   * - hold WNS, TNS (ps)
     - -5.5, -9.6
     - -24.4, -36.6
   * - instances
     - 134,711
     - 126,905
   * - mean register arrival, latest (ps)
     - 504.4, 571.7
     - 394.3, 424.3
   * - mean and skew at SS (ps, check)
     - 471.3, 89.8
     - 363.8, 49.3
   * - port registers at SS (ps, check)
     - -16.2 to +45.6, 2 over 30
     - -14.2 to +6.1, none over 30
   * - port registers at FF (ps, check)
     - -8.4 to +43.1, 2 over 30
     - -23.9 to +33.3, 34 over 30
   * - macros against the mean, latest at SS and FF (ps, check)
     - +39.8, +32.7
     - -0.7, -6.2

The hold buffers are counted by name in the database (``hold*``). The repair
log's own line (``RSZ-0032 Inserted 6 hold buffers``) counts only its last
pass.

The worst setup endpoints after the tree are the enables of the copies of the
delineation gates (``u_delineate.u_loop_gate.u_icg_copy26/ENA``, -261.3 ps),
whose enable nets now reach up to 50 gate leaves (the chain gate) over the
west band with no buffer. The repair after the tree inserted 597 buffers on
170 nets for slew and capacitance (63 on 19 before), and setup then ended on
the egress stream as before (``u_egress.ev_joined``, -23.3 ps, from
``axis_tready``).

Hold repair stopped with ``RSZ-0064`` on ``u_egress.room`` (-24.4 ps at FF),
which takes ``axis_tready`` and is clocked 28.3 ps after the mean at FF, so
that the port's hold needs more delay than its setup at SS allows. Before the
change that register was 5.2 ps after the mean at FF. This is the cost of the
late east registers at FF and is open.

Other trials
------------

On the same database, with the same measures:

- Taps hung straight on the trunk nets, one gate copy per gate and region and
  the tree builder under each copy: the trunk took 80 ps per 100 um and the
  latest tap's registers arrived at 541.7 ps. Stopped.
- One ICGx4 gate copy per gate and region, driving BUFx24 leaves: the latest
  tap's registers arrived at 480.5 ps. Stopped.
- ICGx4 gate leaves of up to 32 registers within 50 um, 39 regions: mean
  448.8 ps, but clock-pin slew up to 96 ps at SS and 67.8 ps at TT (101
  pins over 60).
- ICGx8DC gate leaves (5.9 fF of input): the tap nets took 80 to 137 ps. With
  ICGx4 and 59 regions the trunk nets carried too many ribs: the latest tap
  rose from 393.7 to 407.5 ps. Both stopped.
- Taps balanced on the sum of their SS and scaled FF arrivals: mean 403.7 ps,
  port registers -14.6 to +49.8 ps at SS (2 over 30) and -22.2 to +30.0 ps at
  FF (3 over). With the leaf balance on the same sum, the skew at SS rose to
  91.2 ps, 10 port registers were over 30 ps at SS and one macro came 32.5 ps
  after the mean at FF. Neither was kept. With the tap balance at SS, the
  east port registers, behind the longest trunk and rib wires, come up to
  34.5 ps after the mean at FF, inside sign-off's 50 ps and over the
  specification's 30.

Not checked
-----------

Global routing, detailed routing and extraction of the new tree were not
run (a global route of the database after repair was started and stopped
during pin access after 15 minutes), nor the sign-off command, so its clock, equivalence and rtl checks have
not seen the gate copies, and the scan shift check has not run on this
netlist. Legalization of the new clock cells, which stand on top of
registers until ``flow/cts_repair.tcl``, was only seen through the figures
after repair. The trunk and rib nets are estimated on M5, while the rule puts
them on double-width M6 and M7. Every figure above rests on that estimate.
With the check's default clock wire resistance the same database after repair
read 636 port registers at SS and 917 at FF over 30 ps, so the tree must be
routed globally and extracted before it goes into a sign-off pass. Clock
power, the area of the 1,821 gate leaves (ICGx5, 0.32 um2 each, against 238
ICGx1 of 0.26 um2) and the bad-input case of the clock tree check
(``make check-clock-tree-fault``) were not run on this tree.
