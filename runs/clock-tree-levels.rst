Clock tree by level
===================

The SLVT tree of ``runs/clock-tree-slvt.rst`` put the mean core_clk register
arrival at about 520 ps at SS. These runs took it apart level by level, to
find where the insertion delay goes, and compared its clock nets on placement
and global-route parasitics. The level table is now written by the tree stage
(``flow/tree_report.tcl``, ``reports/cts_levels.txt``). All trials ran the
tree stage of the main line on one placed database with placement parasitics
at SS, three threads each.

Where the delay goes
--------------------

The tree of the register-stage RTL (commit a9a6bda, placed database of the
trial in ``runs/pipeline-tree-grt.rst``), from the port down, with the mean
wire length, cell delay, wire delay and arrival at the sinks of each level:

.. code-block:: text

   level   nets  gates    fanout   regs    wire um   cell ps   wire ps   sink ps  drivers
       0      1      0       1.0      0      118.8       0.0      61.0      61.0  port:1
       1      1      0       2.0      0      102.2      30.0      12.7     103.7  BUFx12f_SL:1
       2      2      0       1.5      0       39.6      30.8       2.9     137.5  BUFx24_SL:2
       5      5      0       1.4      0       28.7      23.9       2.8     230.4  BUFx24_SL:5
       8     19      3       1.6      1       22.9      24.2       2.1     322.1  BUFx24_SL:16, ICGx1_SL:3
      10     55      8       2.9      1       38.5      27.3       5.0     388.1  BUFx24_SL:47, ICGx1_SL:8
      11    160     60       3.8    203       24.3      28.1       3.8     430.6  BUFx24_SL:97, ICGx1_SL:60, BUFx6f_SL:3
      13    955     49       4.9   3375       14.0      28.9       1.4     489.8  BUFx24_SL:764, BUFx6f_SL:96, ICGx1_SL:49
      15   1202      0       8.6   9939       27.8      24.5       2.4     520.0  BUFx24_SL:666, BUFx6f_SL:530, BUFx4_SL:6
      17     30      0      12.9    387       23.0      23.0       0.9     535.5  BUFx6f_SL:30

Three things set the insertion delay:

- The clock port carries the budgeted input driver (a BUFx4 of RVT, from
  ``constraints/interfaces.sdc``), and the first tree buffer sits 115 um from
  the pin, so 61 ps pass before the first buffer.
- The tree builder treats the 238 clock gates as macro sinks, four to a
  cluster, and builds a binary tree over them. Its levels have a fanout of one
  to three and wires of 25 to 50 um, and each costs the intrinsic delay of a
  BUFx24 of SLVT at SS, about 25 ps, while the wire adds 2 to 5 ps. The gates
  see their clock at 320 to 430 ps.
- Below each gate the builder grows a tree of its own, two to five levels
  deep. The gates of the delineation chain, loop, position and check
  registers (600 to 900 registers each) and the port filter's word stages
  gave the deepest branches, and the builder then balanced every other branch
  to them with delay buffers in series: 105 on core_clk (``CTS-0036``), eight
  in a row ahead of the ungated registers.

Settings tried
--------------

On the placed database of commit 3805b95 the stock tree gave a mean of
505.9 ps (``4_1_cts`` of that run). On the database of a9a6bda:

.. list-table::
   :header-rows: 1

   * - change to ``flow/cts.tcl``
     - mean arrival (ps)
     - delay buffers
   * - none
     - 524.5
     - 105
   * - ``-distance_between_buffers 100 -branching_point_buffers_distance 50``
     - 631.7
     - 136
   * - ``-distance_between_buffers 70``, sink clusters of 30 within 60 um
     - 620.7
     - 137
   * - a BUFx24 at the clock pin
     - 653.1
     - 240
   * - the same, with gate clusters of 12 within 60 um
     - 585.2
     - 143
   * - the same, with sink clusters of 30 as well
     - 583.4
     - 140
   * - every gate moved to the middle of its registers
     - 524.5
     - 105
   * - ``repair_clock_nets -max_wire_length 100`` after the tree (23 nets)
     - 532.3
     - 105

On the database of 3805b95, gates with more than 96 registers were cloned and
their registers split between the copies by position (103 copies): the mean
was 507.1 ps against 505.9, with 81 delay buffers instead of 103, but the
leaf balance then needed 2,327 lift buffers instead of 1,280, and the levels
above the gates were unchanged. With the buffer at the pin the builder roots
the whole tree at the west edge, which is why that row is the slowest.

None of these settings shortens the tree, because the depth comes from the
binary tree over the gates and the gates' own trees, at 25 ps a level. The
fix is a tree with a larger fanout per level and fewer levels above the
gates, built by the flow rather than by the builder's defaults. That work was
not finished in these runs.

Estimate against global route
-----------------------------

The tree stage's database of a9a6bda was routed globally (no repair) and each
clock net and register timed on both estimates:

.. code-block:: text

   pl setup WNS  -13.7 ps  TNS   -75.3 ps  hold WNS  -18.5 ps  TNS     -32.0 ps
   gr setup WNS -234.2 ps  TNS -57434 ps   hold WNS -122.9 ps  TNS  -12622.9 ps

The register clock arrival was 33.1 ps later on global-route parasitics on
average (1st to 99th percentile 20.3 to 100.8 ps, at most 127.9 ps). The
common part, about 29 ps, builds up a few picoseconds a level from the root
down and shifts every register alike. The spread comes from a few tree nets
that were already long on the placement estimate: of the nets whose wire
delay was over 15 ps there, several doubled on the routes, which detour round
the macros, while the other 4,500 clock nets changed by 0.8 ps on average.

.. code-block:: text

   net                                                   sinks  placement  global route (ps)
   clknet_1_0__leaf_u_port_filter.g_stage[0].u_word_gate     15       51.0     101.7
   clknet_2_0_0_u_reassembly.s2_clk                           14       40.3      88.1
   clknet_1_0_0_u_port_filter.g_stage[1].u_word_gate          15       29.9      73.9

The worst hold endpoints on global-route parasitics (-122.9 ps at a scan
input of the context table, -95 to -68 ps on the port filter's word registers
and the reassembly's first stage) sit behind exactly those nets. Hold repair
on placement parasitics cannot see them. Repeaters on those nets
(``repair_clock_nets``, last row above) are a candidate; global routing of
that tree was not run.

Not done here: a tree with fewer levels, global routing of any trial but the
first, and the same comparison on extracted parasitics after detailed
routing.
