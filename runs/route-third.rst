Third pass: the register-stage RTL through routing
==================================================

This run took the register-stage RTL (commit 3805b95, RTL of a445839) from
synthesis through the flow of that commit, eight threads for every stage
and twelve for detailed routing, in its own build folder. It is the first
routed run of that RTL. The routed-database repair stage
(``flow/route_repair.tcl``) and the hold repair after global routing came
later and were tried on this run's databases as stated below. The review of
the register stages then found the ring read fault of design review row P1,
whose fix changed the RTL after this run.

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
     - 108,242 cells, floorplan utilization 54.6% in the frozen outline
   * - placement (``3_place``), ideal clocks
     - +8.8
     - 0
     - -6.2
     - 120,052 standard cells, 57.2%; global placement reverted at overflow 0.184 (``runs/placement-repeat.rst``)
   * - tree, after repair (``4_cts``)
     - -18.9
     - -0.27
     - -5.5
     - mean core_clk register arrival 505.9 ps at SS; 8,911 hold buffers for 4,549 endpoints; 134,711 instances
   * - global route, after repair
     - -128.9
     - -42.1
     - -71.8
     - no overflow after 11 extra iterations, 1,654,183 um; 171 nets repaired for slew with 341 buffers; setup repair left 818 endpoints; hold TNS -17.5 ns
   * - detailed route
     -
     -
     -
     - 0 violations after the last optimization iteration, 1,404,857 um of wire, 1 h 35 min on 12 threads, peak 21.2 GB; no antenna violation reported
   * - routed, own extraction (``route_before_repair`` of ``flow/route_repair.tcl``)
     - -75.5
     - -19.2
     - -75.1
     - hold TNS -15.7 ns; 148 pins over the 320 ps slew limit, the worst the scan enable pins of the reassembly's second stage (471 ps)
   * - routed, sign-off's own extraction and timing (``--only slack,clocks,electrical,parasitics,corners``, below)
     - -77.2 (func, SS)
     -
     - -16.9 at SS, -85.2 at FF
     - the same database with row fill
   * - global route, hold repair (trial, below)
     - -81.5 (see below)
     -
     - +5.0
     - 2,707 hold buffers for 1,113 endpoints in 12 minutes

Setup
-----

The worst endpoints, at the tree and on global-route parasitics, are the
egress slice's output data registers:

.. code-block:: text

   4_cts     u_egress.u_slice.out_data[88]$_DFFE_PP_/D   1390.60 1409.46  -18.86 (VIOLATED)
   5_1_grt   u_egress.u_slice.out_data[145]$_DFFE_PP_/D  1405.96 1534.89 -128.92 (VIOLATED)

Global-route parasitics read them 110 ps worse than the placement estimate
after the tree. On the worst path of the context table in the trial of
a9a6bda, most of the difference sat on three nets whose capacitance was two
to three times the estimate (an AOI211x1 output from 6.1 to 18.3 fF, whose
slew rose from 163 to 426 ps and delay from 75 to 189 ps, and two BUFx2
outputs from 9.3 to 20.4 and 8.2 to 21.0 fF). Those nets are routed much
longer than their placement estimate, and a weak driver makes the most of
it. The clock side of the same comparison is in
``runs/clock-tree-levels.rst``.

Hold
----

The previous trial judged that hold repair on global-route parasitics had not
finished its first iteration in 55 minutes. OpenROAD writes its ``-log`` file
in blocks, so that judgment rested on a log that had not been flushed. On
this run's global-route database, the same repair with a margin of 5 ps and a
limit of 5% of the instances, on two threads, read on its standard output:

.. code-block:: text

   start 22:26:59 hold WNS -71.75568501411415
   [INFO RSZ-0046] Found 1113 endpoints with hold violations.
       final |       0 |    2707 |            0 |    +0.4% |   5.010 |   0.000 | u_reassembly.u_desc_queue.g_bank[0].g_row[7].value[25]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2707 hold buffers.
   end 22:38:51 hold WNS 5.010186729972509 setup WNS -81.50924412459999

The setup WNS that this session read at its end, -81.5 ps, differs from the
-128.9 ps of the global-route stage's own report on the same database. A
session that only loads the saved database and times it reads the same:

.. code-block:: text

   u_egress.u_slice.out_data[145]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1405.96 1487.47  -81.51 (VIOLATED)

So the global-route parasitics of the stage itself, after its incremental
routes, and those estimated from the saved routes differ by 47 ps on this
path. After detailed routing, the extraction of the routed layout with the
platform's rules reads that endpoint at -75.5 ps, nearer the reloaded
estimate:

.. code-block:: text

   u_egress.u_slice.out_data[145]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1393.40 1468.92  -75.52 (VIOLATED)

The in-stage estimate after the incremental routes is thus about 50 ps
pessimistic on this path, and the repair of the global-route stage aimed at
it. So the global-route stage repairs hold again (``flow/global_route.tcl``), and
a repair that stops at its buffer limit fails the stage, as in the tree
stage. The worst hold endpoints before it were the reassembly's second stage
(``u_reassembly.s2_data``) and scan inputs behind the long clock nets of
``runs/clock-tree-levels.rst``.

The routed layout with its row fill (``flow/routed_image.tcl`` on that
database) is ``dtc-routed-third.png``.

Sign-off timing of the routed database
--------------------------------------

The routed database of this run, with row fill from ``flow/final.tcl`` and
before the routed repair stage, went through ``signoff run signoff/dtc.toml
--only slack,clocks,electrical,parasitics,corners`` in a checkout of
3805b95. Its extraction took two minutes. The worst slack of the paths in
each mode's and corner's report:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst endpoint
   * - func, SS
     - -77.2
     - -16.9
     - ``u_egress.u_slice.out_data[145]`` (setup), ``u_reassembly.s2_data[150]`` (hold)
   * - func, FF
     - +71.9
     - -85.2
     - ``u_reassembly.s2_data[140]`` (hold)
   * - shift, SS
     - +167.5
     - -16.9
     -
   * - capture, SS
     - -77.2
     - -16.9
     -

The flow's extraction with the platform's rules read the same setup endpoint
at -75.5 ps, 1.7 ps from sign-off, and hold at -75.1 ps against sign-off's
-85.2 ps at FF, so hold needs about 10 ps more margin in the routed repair
than the 5 ps it has. The shift and capture runs at FF and the
verdict of that partial run were not finished when this record was written.

Routed repair stage
-------------------

The first run of ``flow/route_repair.tcl`` on this database repaired 69
slew violations with 52 buffers, took setup from -75.5 to -70.8 ps by
resizing 123 cells (383 endpoints left), and mended 1,005 hold endpoints
with 2,616 buffers (+5.0 ps). It then destroyed the wires of the 2,348 nets
on the 2,750 added or resized cells and routed again. The incremental global
route rewrote the guides, and the detailed router's first iteration found
2,180,168 violations by 30% of the die, so it was routing far more than
the changed nets. It was stopped there by hand, and left no database. The stage needs the ECO routing of
``signoff help closing`` checked step by step on a small change first.

Not done in this run
--------------------

The flow of this run had no hold repair after global routing, so detailed
routing started from hold -71.8 ps. The later stages, the sign-off run and the
own checks are reported below as far as they ran.
