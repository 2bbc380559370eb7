Placement repeatability
=======================

Two faults of the placement stages were seen on the register-stage RTL: one
detailed placement that stopped at DPL-0036, and global placement runs that
stopped on a divergence and fell back to an overflow of about 0.18 instead of
0.10.

Cell left inside a macro
------------------------

On commit a445839 global placement left the flop ``u_bwmap.match_sfc[9]`` at
(170.5, 153.9) um, inside the bitmap macro BM3 and 27 um from the nearest free
row. The detailed placer searches about 27 um each way by default (500 sites,
100 rows), so it gave up:

.. code-block:: text

   [INFO DPL-0035]  u_bwmap.match_sfc\[9\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement treats a fixed macro as density only, so a strongly pulled
cell can end up over one; nothing in the floorplan forbids it, and a halo
would not either. Every legalization of the flow now goes through one
procedure (``legalize`` in ``flow/common.tcl``) with a displacement limit of
2000 by 400 um, which the placer reports as:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 37037 sites horizontally, +/- 1481 rows vertically.

The placement of commit 3805b95, whose RTL is that of a445839, legalized with it: HPWL from 999,140 to 990,221 um (-0.9%), setup WNS
+8.8 ps and hold WNS -6.2 ps after repair, 120,052 cells at 57.2%.

Divergence of global placement
------------------------------

The runs repeat exactly at a pinned thread count: the flow run of 3805b95 and
the CI run of commit 7404cb2 (same RTL and scripts, eight threads each) both
reverted at the same iteration with the same overflow and timing:

.. code-block:: text

   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  785 overflow: 0.184 HPWL: 890361822
   worst slack max -2.46

The divergence follows the second timing-driven pass, which the placer runs
at an overflow of 0.193 (iteration 777). That pass resized and rebuffered
8,306 cells, and the Nesterov steps then ran away within 40 iterations:

.. code-block:: text

   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 8306, deleted: 8004
         800 |   0.1363 |  8.999354e+05 |   +0.95% |  7.92e-06 |
         810 |   0.1106 |  9.303885e+05 |   +3.38% |  1.16e-05 |
         820 |   0.1839 |  1.193157e+06 |  +28.24% |  1.69e-05 |

A trial from the same floorplan database with the two timing-driven passes
moved to overflows of 0.64 and 0.30 (``-timing_driven_net_reweight_overflow
{64 30}``) did not diverge and ended at an overflow of 0.099, but with a worse
start for the placement stage's repair:

.. list-table::
   :header-rows: 1

   * - global placement
     - last timing-driven pass
     - final overflow
     - HPWL (um)
     - worst slack before repair (ps)
     - TNS (ps)
   * - flow (passes at 0.63 and 0.19)
     - iteration 777
     - 0.184 (reverted)
     - 890,362
     - -2.46
     - -28.0
   * - trial (passes at 0.64 and 0.30)
     - iteration 747
     - 0.099
     - 903,714
     - -82.77
     - -1,031.6

The flow keeps its settings: the divergence is repeatable, detailed placement
legalizes the fallback, and the trial's placement starts 80 ps worse. The
trial was not taken past global placement, so whether the placement repair
recovers that gap is not known.
