ECO patch step on the routed third pass
=======================================

The patch step of the ECO stage ran on the routed database of the third pass
(``5_2_route.odb`` of commit 3805b95, before its routed repair stage) with that
run's SPEF, three threads for the comparison and two for the patch. The frozen
netlist is the third pass's own ``1_synth.v``. The patched netlist is the RTL
of 3805b95 with ``eco/rtl.patch``, synthesized by the frozen revision's
synthesis (``make eco-synth``). The run was made by hand with the make
variables ``ECO_START``, ``ECO_START_NETLIST`` and ``ECO_START_SPEF`` pointing
there and ``ECO_THREADS=2``.

A second run kept the frozen read mux and wrote the changed endpoints'
logic against the frozen netlist (``eco/fragment.sv``), which took the patch
from 2,482 cells to 386. It is described under "Read mux kept" below.

Cause of the seven differing registers
--------------------------------------

The earlier comparison (``eco/compare.tcl``) left seven registers of the
reassembly, ``_181751_`` and ``_181754_`` to ``_181759_``, whose data inputs
differed from the resynthesized RTL. They are registers that synthesis
numbers. Their output nets carry RTL names (``u_reassembly.tail_plus[0]``,
``u_reassembly.u_context_table.head_plus[12]`` and the like), and the patched
synthesis numbers the same registers differently, while its ``_181751_`` to
``_181759_`` are output buffers of ``scan_out``. The Tcl comparison paired
such registers by the value of their data input with every other unpaired
register held at 0, which cannot tell apart the bits of one pointer, and the
cones that it took for them then read the wrong registers.

``eco/compare.py`` replaces it. It pairs registers by instance name, then by
the RTL name of their output net, and checks every pair on the value of its
data input, so the seven registers now pair with ``_181716_``, ``_181718_``
and the others of the same output net. Their data inputs were then proved
equal, so the patch no longer touches them.

Comparison
----------

Every endpoint is compared in structure, then on 4,096 random patterns, then
by exhaustive simulation (up to 22 free inputs) or by z3. Nets of the patched
netlist are merged into frozen nets once proved equal, from the registers
forward. An endpoint that no query could prove equal counts as changed inside
the patched instances (``u_port_filter``, ``u_regs``) or where it reads a new
register. Elsewhere it is taken as equal on its random patterns, and only the
equivalence check of sign-off decides it.

.. list-table::
   :header-rows: 1

   * - figure
     - Tcl comparison (global-route database)
     - ``eco/compare.py`` (routed database)
   * - registers paired by name or output net
     - not recorded
     - 22,978 of 23,039
   * - new registers and clock gates
     - 43
     - 42 and 1
   * - endpoints equal in structure
     - 39,352 of 50,456
     - 16,827 of 27,158 (763 nets merged)
   * - endpoints proved equal
     - none (9,255 equal in value only)
     - 1,555
   * - endpoints equal on random patterns only
     - 9,255
     - 8,694, all outside the patched instances
   * - endpoints rewired
     - 1,762
     - 38
   * - cells taken from the patched netlist
     - 5,992
     - 2,482
   * - dead cells removed
     - 5,922
     - 2,125

The endpoint counts differ between the columns because the Tcl comparison
counted the clock pins of registers, gates and macros too. The 38 endpoints are
the expected ones: the 32 bits of ``u_regs.hold_rdata`` and
``u_regs.hold_error`` (read data and error of the new address 0x0C4, the
counter 21 and the new block ID), the four ``u_port_filter.pf_lane_keep`` bits
(the key check) and ``u_reassembly.s1_lost`` (the loss flag that a key drop
with LF = 0 raises). The comparison took 9 minutes on one thread plus z3,
with 22,366 solver and 12,711 exhaustive queries, 7 of them undecided.

The 2,482 cells are mostly the APB read mux behind ``hold_rdata``. The
patched synthesis builds the 22-way counter select anew, so none of its inner
nets equals a frozen one, and the whole mux is taken. A patch that reuses the
frozen mux and only selects the new sources ahead of it would take a few
hundred cells, but the comparison does not construct such logic.

Read mux kept
-------------

The change adds two readable registers to the register file, so the frozen
read mux is still correct at every other address. Both new addresses (0x0C4
and 0x154) read 0 and are unmapped in the frozen revision, and the block ID
differs in bits 1 and 0. The new data is therefore ORed into the frozen data
input of each ``hold_rdata`` register, the error is cleared at the two
addresses, and the ID bits are forced, all qualified by the access start. The
lane keep bits take the key check as one more AND term, and the loss flag
takes the key drop as one more OR term under the core reset. This logic is
written in ``eco/fragment.sv`` with the frozen registers' outputs and data
inputs as ports, tied to them by ``eco/fragment.map``, and mapped by Yosys to
the RVT cells of the frozen synthesis (107 cells). The comparison uses the
fragment in place of the patched cones of the 38 endpoints, and replaces 10
of its inverters on register outputs with inverters already in the netlists.
The new registers, their clock gate and their cones are still taken from the
patched netlist, reusing frozen nets where the structure matches.

The comparison also writes the frozen netlist with the patch applied
(``eco_netlist.v``), and ``make eco-check`` compares it with the patched
synthesis by the same method. Every endpoint must be equal in structure or
proved, except cones outside the patched modules that reach no cell of the
patch, which may be equal on random patterns only. The frozen netlist itself
is the bad input (``make eco-check-fault``), and it fails with the 38
endpoints and 42 unpaired registers. A first check that let every cone
outside the patched modules pass on random patterns counted 8,695 such
endpoints and 1,595 proved. With the rule above the loss flag of the
reassembly is proved as well, and the figures are those below. Each check
takes about 10 minutes on one thread plus z3.

.. code-block:: text

   fragment: 97 cells, 10 inverters taken from the netlists instead
   cells taken: 386 (... 42 DFFHQN, 1 ICG, ...); 97 of them from the fragment; nets read from the frozen design: 142; endpoints rewired: 38
   endpoints: 27158, 16868 equal in structure (783 nets merged on the way), 1596 proved equal by the solver, 8694 equal on random patterns only, 0 changed on random patterns, 0 unproved inside the patch or behind a new register
   check: 0 endpoints differ, 0 registers without a frozen pair, 0 frozen registers without a pair: PASS

The first run of the edit step stopped on ``FLW-0070`` (no net for the
output of ``_141999_``). That buffer drives the frozen data input of
``hold_rdata[8]`` and was removed by repair in the routed database. A frozen
source now also lists the input of each buffer in front of it, and the
netlist written for the check is the same.

The edit step ran with ``make eco-edit``, which stops after legalization
with ``eco_1_edit.odb`` and reads no parasitics, on one thread in 40 s and
1.4 GB.

.. code-block:: text

   make -o build/eco/dtc/1_synth.v build/eco/flow/eco_patch.tcl ECO_START_NETLIST=.../rel/dtc/1_synth.v
   make -o build/eco/dtc/1_synth.v -o build/eco/flow/eco_patch.tcl eco-check ECO_START_NETLIST=.../rel/dtc/1_synth.v
   make -o build/eco/dtc/1_synth.v eco-check-fault ECO_START_NETLIST=.../rel/dtc/1_synth.v
   make -o build/eco/dtc/1_synth.v -o build/eco/flow/eco_patch.tcl eco-edit ECO_START_NETLIST=.../rel/dtc/1_synth.v \
     ECO_START=.../rel/dtc/5_2_route.odb ECO_THREADS=1

.. list-table::
   :header-rows: 1

   * - figure
     - patched cones
     - read mux kept
   * - cells taken
     - 2,482
     - 386 (97 from the fragment, 42 flops, 1 clock gate)
   * - endpoints rewired
     - 38
     - 38
   * - spares used (swapped to another master)
     - 16 (4)
     - 10 (4)
   * - cells added
     - not recorded
     - 377, with one clock buffer
   * - dead cells removed
     - 2,125
     - 0
   * - new or resized cells moved by legalization
     - 2,467 of 2,471, at most 12.1 um
     - 377 of 381, at most 16.8 um
   * - nets touched (wires taken off)
     - 4,224 (1,743)
     - 638 (253)
   * - endpoints proved on the patched netlist
     - not checked
     - every endpoint that reaches the patch

No frozen cell dies, because the kept read mux, error, keep and loss logic
now feeds the fragment. The spares used are the two flops of the register
file island (as ``KEY_VALID``), three of its gates and two of its inverters,
and two inverters and one gate of the lane 2 island.

Patch step
----------

The figures below are from the first run, with the patched cones.

.. code-block:: text

   before the patch: setup WNS -69.2 ps, TNS -13878.4 ps, hold WNS -75.1 ps, TNS -15745.2 ps
   before the patch, global-route parasitics: setup WNS -77.9 ps, TNS -15203.5 ps, hold WNS -71.8 ps, TNS -17481.0 ps
   spares used: 16, of them swapped to another master: 4
   dead cells removed: 2125
   legalized: 2467 of 2471 new or resized cells moved, at most 12.1 um
   nets touched: 4224, of them with wires taken off: 1743

The spares used are seven gates and both flops of the register file island
(the flops became ``KEY_VALID``) and seven gates of the lane 2 island. The new flops joined the
``core_clk`` chains next to the nearest flop of their clock, and the 32 flops
of the new counter hang on one buffer below their new gate.

Open
----

The patch with the read mux kept has been legalized only. Timing, the
incremental global route, repair and detailed routing have not been run on
it, and sign-off's ``equiv`` has not been run on its database. The 8,694
endpoints that the check finds equal on random patterns only lie outside the
patched modules and reach no cell of the patch. The cones of the new
registers still copy the patched synthesis's address decode for the write
enables (about 290 cells with the flops), which a fragment could also cover.

The rest of this section is from the first run.


The patch step saves its edited database before the incremental global route
(``eco_1_edit.odb``). ``global_route -end_incremental`` then had not finished
after 20 minutes on a first trial with 5,619 taken cells, and the trial was
stopped. On this run it was still busy after 12 minutes, on one thread, in
the maze routing of the changed nets (``GlobalRouter::updateDirtyRoutes`` and
``FastRouteCore::mazeRouteMSMD`` in a stack taken with gdb), so the
incremental route keeps iterating on congestion. The step now bounds it to
10 congestion iterations and allows congestion to remain. A second run with
that bound was still in the same maze routing 6 minutes after the edits, so
each iteration takes minutes on the whole block, and whether the bound is
enough has not been shown. The routing step, the repair step and the timing after the patch
have therefore not been measured on this database, and neither the plain
order nor the cleared guides of ``eco/route.tcl`` has been tried with
``detailed_route``. The routed repair stage's run on the same database saw
1,504,786 violations at 20% of iteration 0 and 2,180,168 at 30% with every
net's guides in place (``runs/route-third.rst``).

The equivalence check of sign-off (``signoff run signoff/dtc_eco.toml -j 1
--only equiv``) was started on the edited database, linked as the ECO's
``6_final.odb``, and had given no verdict after 30 minutes. Until it passes,
the 8,694 endpoints that are equal on random patterns only are not proved.
