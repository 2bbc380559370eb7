Fourth pass: the current RTL with its own clock trunk, through routing
=====================================================================

This run took main at commit 28fdb3b (the register-stage RTL with the fix
of design review row P1, the own core_clk trunk with gate copies as leaves,
and hold repair after global routing) from synthesis through detailed
routing in its own build folder, eight threads a stage and twelve for
detailed routing. The routed repair stage of commit abbae76 then ran on its
routed database, and sign-off's own timing was run on the routed database
before that repair, with row fill (``signoff run signoff/dtc.toml -j 2
--only slack,clocks,electrical,parasitics,corners``).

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
     - 108,130 cells, 14,539.3 um2, floorplan utilization 54.6%; 7 minutes
   * - placement (``3_place``), ideal clocks
     - -8.7
     - -0.02
     - -5.9
     - 119,866 standard cells, 57.2%
   * - tree (``4_1_cts``)
     -
     -
     -
     - 46 tap regions, 236 clock gates as 1,884 leaf copies, 98 ungated leaf buffers, mean core_clk register arrival 389.0 ps at SS (third pass: 505.9 ps)
   * - tree, after repair (``4_cts``)
     - -49.3
     - -11.3
     - -6.1
     - 1,377 hold buffers (third pass: 8,911); 127,086 instances
   * - global route, after repair
     - -59.1
     - -9.3
     - -14.5
     - no overflow after 10 extra iterations, 1,642,689 um; 127 nets repaired for slew with 251 buffers; 1,253 hold endpoints, 2,033 hold buffers, some left within the 5 ps margin (RSZ-0064); 129,500 instances
   * - detailed route
     -
     -
     -
     - 0 violations, 1,416,936 um, 1 h 17 min on 12 threads, peak 21.3 GB
   * - routed, sign-off's extraction and timing, before the repair stage
     - -47.6 (func and capture, SS)
     -
     - +24.3 at SS, -39.4 at FF (func and shift)
     - TT: setup +58.2 ps, hold +6.4 ps; shift at SS +160.8 ps
   * - routed, flow extraction (``route_before_repair``)
     - -49.0
     - -7.4
     - -20.3
     - hold TNS -1.4 ns

Sign-off's worst setup path runs from ``axis_tready`` to the egress slice's
output data (``u_egress.u_slice.out_data[240]``), the same class as in the
third pass. The input budget counts from the mean register arrival, while the setup
check takes the capture clock at its early, derated arrival. After the tree
(placement parasitics) the reference register's clock arrived at 393.2 ps
and the capture clock of ``out_data[139]`` at 328.8 ps, so the port path
lost about 64 ps before its logic started. The path then fans the
ready signal out to 512 data registers through eight buffer stages.
The same registers launch the AXI-Stream outputs, and two of those miss
setup by up to 11.2 ps at SS (``out_data[30]`` to ``axis_tuser[30]``), so a
later capture clock on them, as the routed repair stage's lift gives, trades
the input path against the output path. Sign-off's worst hold endpoint at FF is the enable of a clock gate copy of
the BWmap staging (``u_bwmap.g_staging[24].u_gate.u_icg_copy6``, -39.4 ps),
whose clock pin sits at the end of a long tap net. The same tap nets give
the worst clock-pin slews of the run: 0.40 ns at SS on the staging gate
copies against the 0.32 ns limit. In all, 392 pins break the slew limit at
SS before the repair stage: 67 scan enable pins, 38 clock pins of gate
copies, 28 gate enables and data pins of the staging, the descriptor queue
and the reassembly's data stages.

Routed repair stage
-------------------

The repair stage read the SPEF that ``flow/route_extract.tcl`` wrote in a
session of its own, lifted 20 port capture leaves (register mean 408.4 ps
at SS on this extraction), repaired 72 slew violations with 72 buffers,
resized 81 cells and cloned 2 for setup (368 endpoints), and inserted only
109 hold buffers for 3,450 endpoints within the 15 ps margin (RSZ-0064),
since most hold fixes would have cost setup. Legalization moved new and
resized cells only (total displacement 3,027.6 um, at most 26.8 um), and
8,449 nets lost their wires (4,254 of them routed). Its detailed route kept
the other wires: the first iteration reported 3,505 violations at 30% and
5,472 at 50%, where every run that extracted in the routing session had
reported 1.5 million at 20% (``route-repair-trials.rst``). It then stopped
with DRT-1231 (``Pin u_reassembly.read_valid$_SDFF_PP0_/SE does not have
access point``) on a scan enable net that had kept its wire, as ``signoff
help closing`` warns for ECO routes, and left no database. The stage now
also removes the wires of the nets on every cell within one 4 um bin of a
new or moved cell, and routes again after removing the wire of a net named
by DRT-1231, at most three more times. That version was started on the same
database at the end of this session. Its neighbour rule took 110,916 nets,
102,467 of them only because they touch a cell in a bin next to one of the
4,257 cells that the stage counted as new or resized, far more than the
roughly 290 that the repairs report (the cause was not found), and removed 106,698 wires, so it amounts to a
second full route. Its result is not part of this record, and the rule
needs narrowing to cells that abut a changed one.
