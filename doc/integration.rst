Integration notes
=================

``dtc`` is one flat hard block in ASAP7, 417.744 x 214.920 um, placed once in
the ONU SoC between the LDPC decoder and the packet engine. It runs on two
asynchronous clocks, ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, and
has 828 signal pins and two supply pins. The function of every port and
register is given in the interface description, and the frame handling in the
specification.

The block is not signed off at this revision (see the README), and its SRAMs
are fakeram models (see SRAM models).

Views
-----

The views are built by ``make views`` into ``build/views/dtc/`` and are not
kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``dtc.gds``
     - copy of the flow's GDS (``6_final.gds``), top cell ``dtc``
   * - abstract
     - ``dtc.lef``
     - class BLOCK, signal and supply pins, obstructions
   * - timing models
     - ``dtc_MODE_CORNER.lib``
     - one for each mode (``func``, ``shift``, ``capture``) at SS and FF
   * - netlist
     - ``dtc.v``
     - without taps and fill, no supply pins
   * - netlist with supplies
     - ``dtc_power.v``
     - every cell of the layout, with ``VDD`` and ``VSS`` connected
   * - parasitics
     - ``dtc_SS.spef``, ``dtc_FF.spef``
     - the sign-off extraction of the final layout, or an own one (see Rebuilding the views)
   * - constraints
     - ``dtc_MODE.sdc``
     - the block's constraints of each mode, standing alone

Pins
----

The signal pins are placed at the floorplan and do not move afterwards. The
floorplan script places them by interface: the decoder input, ``core_clk`` and
``core_rst_n`` on the west edge, with ``core_clk`` in the middle of that edge,
APB and ``irq`` at the west end of the north edge, the grant link on the north
edge above the grant and PLOAM queues, the egress stream in the middle of the
east edge, ``scan_in`` at the west end and ``scan_out`` at the east end of the
south edge, with ``scan_en`` and ``test_mode`` beside ``scan_in``. Pins of the
west and east edges alternate between M4 and M6, and those of the north and
south edges lie on M5 or M7. Each pin is one small shape on the die edge,
0.024 um wide on M4 to M6 and 0.032 um on M7.

.. include:: pin_map.rst

The table is written by ``scripts/pin_map.tcl`` (``make pin-map``) and
committed with it. This copy was written from the tree-stage database of
commit 3805b95, whose pins are those of the floorplan. ``make views`` checks
the abstract's pins against it, and the abstract of the routed database of
that commit matched every row.

The abstract obstructs every layer from M1 to M9 over the whole outline, so
the top must route no signal over the block. M8 and M9 carry power only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - west edge, M4
     - 1000 ps
     - 30 ps
     - 8 ps
   * - ``apb_clk``
     - north edge, M5
     - 10000 ps
     - 300 ps
     - 8 ps

The two clocks are asynchronous. Every crossing inside the block goes through
a two-stage synchronizer or is held data qualified by one, so the top needs no
relation between them. Each clock has its own tree inside the block, which
starts at its pin. ``core_clk`` reaches about 21,000 registers, 20 SRAM clock
pins and the clock gates. ``apb_clk`` reaches the APB side of the register
bridge in the north-west corner.

The insertion delay of each tree is part of the timing models, as the clock
tree path arcs (``max_clock_tree_path`` and ``min_clock_tree_path``) of the
clock pin, and the SDC views state the mean arrival at the registers beside
the reference pin. The table gives them for the routed and filled database
of commit 3805b95 (before the routed repair stage), with sign-off's
extraction, in ``func``. That database is not signed off, and the figures
will change with the release.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival at the registers
     - clock tree path arcs, min to max
   * - ``core_clk``
     - SS
     - 488.3 ps
     - 384.1 to 555.5 ps
   * - ``core_clk``
     - FF
     - 344.5 ps
     - 276.8 to 436.1 ps
   * - ``apb_clk``
     - SS
     - 142.7 ps
     - 109.6 to 132.8 ps
   * - ``apb_clk``
     - FF
     - 92.1 ps
     - 74.1 to 93.0 ps

In ``shift`` the mean ``core_clk`` arrival is 491.6 ps (SS) and 345.6 ps (FF),
with another reference pin, and the cause of the difference was not traced.
Views built from the tree-stage database of the same commit with estimated
parasitics gave a mean ``core_clk`` arrival of 569.8 ps at SS and 428.4 ps at
FF, over 80 ps later than the routed layout. A top must therefore be balanced
to the views of the routed database only.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``apb_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 GHz
     - 100 MHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1
   * - ``capture``
     - 1.0 GHz
     - held low
     - 0
     - 1

``scan_en`` and ``test_mode`` must change only between modes, with both clocks
idle for at least ten ``core_clk`` periods on either side, because their own
paths inside the block are bounded to that time and have no hold check.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins.
Each passes a three-stage synchronizer in its own domain and then acts as a
synchronous reset, so a reset pulse must last at least three cycles of its
clock, with the clock running. The logic works normally from the third rising
edge after the one at which the reset input is first sampled high, and takes
its inputs on that edge.

The two resets have no required order, and each may be asserted alone. A core
reset alone returns every ``core_clk`` register to its reset value, empties the
queues and drops the traffic in flight, while the APB side stays usable. An
APB access whose request is in ``core_clk`` when a core reset arrives, or
arrives while the core logic is in reset, completes with ``apb_pslverr`` set
and no effect, so a core reset too short for ``apb_clk`` to see still ends an
access whose request it meets. The exception is an access that the core has
already acknowledged (the last four ``apb_clk`` cycles of the access at most):
it completes without an error, and a write made by it is undone by the
reset. An access whose request arrives after the
logic has left reset is performed as usual, the first one after the reset
included. An APB reset alone leaves the core and its traffic running. After a
core reset the block clears the port bitmaps in 256 ``core_clk`` cycles, and an
access to ``BITMAP_CMD`` waits (``apb_pready`` low) until the clear ends. For
power-up, both resets are asserted while both clocks run, and released in
either order. The exact behaviour of every port during and after each reset is
in the specification, section Resets.

In both test modes ``test_mode`` makes the synchronizers pass the reset pins
straight through. The tester must then hold ``core_rst_n`` steady around every
shift and capture.

Port timing
-----------

The budgets below are those of the block's constraints. Each input delay is
the time from the clock's edge at the block's registers to the data at the
pin, and each output delay is the time that the receiver needs after the pin
before that edge. Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF in the block's constraints.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - decoder input
     - ``dec_valid``, ``dec_sof``, ``dec_data``
     - ``core_clk``
     - 450 ps
     -
   * - grant link
     - ``gnt_ready`` in, ``gnt_valid``, ``gnt_data`` out
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - egress stream
     - ``axis_tready`` in, ``axis_t*`` out
     - ``core_clk``
     - 650 ps
     - 650 ps
   * - control
     - ``apb_p*``, ``apb_rst_n`` in, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq`` out
     - ``apb_clk``
     - 4000 ps
     - 4000 ps
   * - scan, in ``shift``
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 2000 ps
     - 2000 ps
   * - scan, in ``shift``
     - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 2000 ps
     - 2000 ps

The minimum delay of every budget is 0 ps, so hold at each port is checked
against the same edge with no margin from the outside. ``core_rst_n`` is timed
from the clock's edge at the pin with a bound of one ``core_clk`` period, and
``apb_rst_n`` with a bound of one ``apb_clk`` period. Hold is not checked on
either, because both end in synchronizers.

The budgets count from the mean arrival of the clock at the block's own
registers, not from the clock pin. In the block's constraints this is written
as ``-reference_pin`` on the register clock pin nearest that mean, and the SDC
views name that pin with the mean arrival at SS and FF. A port register sees
its budget shifted by its own clock offset from that mean. Sign-off allows 5%
of the clock's period (50 ps on ``core_clk`` at 1.0 GHz, 500 ps on
``apb_clk``). The clock tree treats port registers as any other, and the
routed repair delays the clock of registers that capture a failing path from
an input port only while their latest arrival stays within 45 ps of the mean
(see the specification, section Clocks, resets and test). The offsets
measured on the routed database are in the README. At the top, a budget holds
when the register outside the block is clocked at the same time as the mean
of the block's registers. The top's clock must therefore reach the block's
clock pin earlier than the top's own registers by the block's insertion
delay, which the clock tree path arcs of the models give.
Timed with the models, the top sees this directly: the setup, hold and
clock-to-output arcs count from the clock pin and include the insertion delay.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that
holds only its own corner's Liberty and parasitics. With a second corner
loaded, the fast model takes the slow corner's clock-to-output delays, which
would hide hold misses at the top. ``make views`` checks that every
clock-to-output arc of the fast model stays under 90% of the slow one. On the
routed database of commit 3805b95 the largest ratio was 0.668 in every mode.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - parasitics
   * - SS
     - 0.63 V, 100 C
     - ``dtc_SS.spef``
   * - FF
     - 0.77 V, 0 C
     - ``dtc_FF.spef``

The models are written from a copy of each mode's constraints without
``set_driving_cell``, because ``write_timing_model`` would count the driving
cell of the clock port into every arc. The top times its own drivers into the
pin capacitance of the model. The tool also leaves out the port delays, the
output loads and the derates of the constraints, so the models are nominal at
their corner, and the top applies its own OCV derate to their arcs as to any
cell.

In the ``shift`` model ``scan_en`` is held at the scan flops and not at the
port. OpenSTA passes no clock edge through an ICG whose test enable is held at
1, so a model held at the port would lack every register behind a clock gate.
The ``shift`` model therefore also has arcs from ``scan_en`` (to the clock
gates, and through to ``scan_out``), which the top can hold by case analysis.
In ``capture`` ``apb_clk`` is held, and the model has no ``apb_clk`` arcs.

``VDD`` and ``VSS`` appear in the models as input pins without arcs, as
``write_timing_model`` writes them.

Scan access
-----------

The block has 16 scan chains of ``SDFHx1_ASAP7_75t_R`` flops, about 20,700
flops in all. Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``apb_clk``,
and no chain mixes clocks. The flops have only an inverted output, so a bit
is inverted at every flop that it passes. The chain lengths and inversions follow
from the netlist, and ``scripts/check_scan.sh`` traces them and shifts a
pattern through every chain of a database. Clock gates are open while
``scan_en`` is high. In ``capture`` one clock domain is pulsed at a time, and
``apb_clk`` stays low while ``core_clk`` captures.

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, each as 19 vertical M9
straps 1.6 um wide at a pitch of 21.6 um, running from y = 4.311 to 210.609
um. The ``VSS`` straps start at x = 7.556 um and the last one at x = 396.356
um, and the ``VDD`` straps at x = 11.156 um and 399.956 um. M9 is the top
layer of the kit, so the top feeds the straps where they are, and every strap
must be fed.

Sign-off limits the block's static drop to 2% per rail, with the supply fed at
all its M9 straps, at the typical corner (2% of 0.7 V is 14 mV) and the power
of the workload bench. The second sign-off pass met that limit at 96.9 mW, a
figure that includes the locked macro powers of the fakerams and is an
estimate. The drop of the top's grid, from its bumps to the block's M9
straps, adds to the block's own, so the chip's drop budget must leave 2% of
the supply to the block.

SRAM models
-----------

The block holds 20 SRAMs: four ``fakeram7_256x256``, fourteen
``fakeram_256x128`` and two ``fakeram7_128x64``. They are the ASAP7 kit's
fakeram models, which have an abstract LEF and a Liberty view with estimated,
typical-only timing, and no layout. The block's timing uses that one view at
SS and FF, with 10% of derate on its arcs each way. The GDS holds empty cells
of those names, and the netlists instance them by name. Every figure of
timing, power and drop that involves an SRAM is an estimate, and the block
cannot pass DRC or LVS of its SRAMs at the top until real memories of the
same footprint, pins and timing take their place.

Rebuilding the views
--------------------

The views are made from the flow's final database and GDS as they stand, so
the flow must have run first (``make route gds``). ``make views`` never
starts a flow stage. Every step below is one OpenROAD session on one thread,
so ``make -j2 views`` keeps two cores busy and no more. From the routed and
filled database of commit 3805b95 (123,954 cells with a signal pin and 1.14
million with taps and fill, 445 MB) it took 24 minutes, and no session held
more than 4.3 GB.

.. list-table::
   :header-rows: 1

   * - view
     - step
     - reads
     - time each
   * - ``dtc.gds``
     - copy of ``6_final.gds``, which ``make gds`` streams from the DEF with KLayout in under a minute, and which must be newer than the database
     - the flow's GDS
     - seconds
   * - ``dtc.lef``, ``dtc.v``, ``dtc_power.v``
     - ``flow/views_layout.tcl``: ``write_abstract_lef -bloat_occupied_layers``, then ``write_verilog`` without the cells that have no signal pin, and with supplies
     - database
     - 1 min
   * - ``dtc_SS.spef``, ``dtc_FF.spef``
     - copies of sign-off's ``SS.spef`` and ``FF.spef``, or ``flow/views_parasitics.tcl``
     - sign-off's extraction, or the database
     - seconds
   * - ``dtc_MODE.sdc``
     - ``flow/views_sdc.tcl``: ``constraints/MODE.sdc`` with its sourced files written in place, and each ``at_mean_arrival`` replaced by the register clock pin that it picks on this layout
     - database, Liberty and SPEF of both corners
     - 5 min
   * - ``dtc_MODE_CORNER.lib``
     - ``flow/views_model.tcl``: ``write_timing_model`` from a copy of the SDC view without ``set_driving_cell`` (``model/MODE_CORNER.sdc``)
     - database, Liberty and SPEF of that corner only
     - 2 to 4 min

The parasitics come from sign-off's extraction (``build/signoff/NAME/parasitics/``)
when its SPEF files are newer than the database. Otherwise the target
extracts its own with the kit's rules, which are the same at both corners,
and ``build/views/NAME/parasitics.txt`` says which was used. On the routed
database of commit 3805b95 the own extraction took 1.5 minutes and gave a
SPEF that differs from sign-off's only in its date line. On a database
without wires, ``VIEWS_PARASITICS=estimate`` serves to try the targets, and
its SPEF is not for hand-off.

Every view is read back in a fresh session (``scripts/check_views.tcl``, 3 to
4 minutes). The abstract is read by ``read_lef``, and its signal pins must
match the pin map above in count, layers and first and last position for every
bus on every edge. Every model is read by ``read_liberty``, with its pins
against the abstract's, and the SS and FF models of a mode must have the same
numbers of setup, hold and clock-to-output arcs. The constraints from which
each model was written must hold no ``set_driving_cell``. The netlist is read
by ``read_verilog`` and ``link_design`` with its ports against the abstract's,
and each SPEF by ``read_spef`` on that netlist, with every loaded net
annotated at that SPEF's corner. Each SDC view is then read on the netlist and
parasitics views alone (``scripts/check_view_sdc.tcl``, 3 to 4 minutes a
mode), and every name in it must match. ``scripts/check_view_corners.py`` last
compares the clock-to-output arcs of the two corners. The target fails when a
view is missing, empty or fails one of these checks, and
``build/views/NAME/check.txt`` keeps the result.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make -j2 views``
     - the views of the frozen design in ``build/views/dtc/``, from ``build/dtc/6_final.odb`` and ``6_final.gds``, with their checks in ``build/views/dtc/check.txt``
   * - ``make -j2 views VIEWS_BUILD=build/eco/dtc VIEWS_NAME=dtc_eco``
     - the views of the ECO in ``build/views/dtc_eco/``, from the ECO's own database and GDS
   * - ``make -j2 views-fault``
     - six bad inputs in four runs (7 minutes), each of which a check must reject: a fast model written with both corners loaded, the netlist with taps as the plain one, ``core_clk`` moved 20 um in the abstract, a driving cell in a model's constraints together with a net left out of the fast SPEF, and an SDC view with a reference pin that is not in the layout
   * - ``make pin-map``
     - ``doc/pin_map.rst`` from the floorplan database

ECO revision
------------

The late change lands as an ECO on the frozen revision's routed database, and
its views are built as ``dtc_eco`` from ``build/eco/dtc/``. The outline, the
pins and the macro placement stay as they are, so the pin map, the abstract's
pins and the supply straps above hold for both revisions, and no port changes.

The ECO revision drops every XGEM frame whose key index (1 or 2) names a key
that software has not marked valid, on each header lane beside the bitmap
lookup, and counts it. It adds these rows to the register map. The interface
description of the ECO revision (sections Registers and Requests that meet)
and the specification's section Key check are normative, and the table
repeats them for the integrator.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0D7C0002
     - block identifier, revision in bits 7:0 (0x0D7C0001 in the frozen revision)
   * - 0x0C4
     - ``KEY_VALID``
     - RW
     - 0x6
     - bit 1 key index 1 valid, bit 2 key index 2 valid, the other bits read as 0
   * - 0x154
     - ``KEY_DROP``
     - RO, write clears
     - 0x0
     - XGEM frames dropped by the key check

Software tells the revisions apart by ``ID``. In the frozen revision an
access to 0x0C4 or 0x154 completes with ``apb_pslverr``. A core reset marks
both keys valid and clears ``KEY_DROP``, and an APB reset alone leaves both
unchanged, so the ECO revision forwards the same frames as the frozen one
until software clears a bit.

The egress stream carries fewer frames when a key is not marked valid. The
timing models, netlists, parasitics and constraints of ``dtc_eco`` replace
those of ``dtc`` as a whole.
