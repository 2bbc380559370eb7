ECO on the twelfth pass's database: the mended key check to GDS
================================================================

The key check of the ECO revision, with the mended patch of commit 43ce0c2
(the key-drop bit carried to admission, ``runs/eco-key-context.rst``), taken
into a copy of the twelfth pass's routed database (``build/dtc/6_final.odb``,
RTL 23f0ffb, flow ad951b1). The start SPEF was the flow's extraction of the
last routed stage of the frozen build (``5_5_fix.spef``; the swap stage after
it changes no wire). The patch, its repair and its route ran with
``make eco-route eco-gds ECO_THREADS=6 ROUTE_THREADS=6 FLOW_THREADS=6``; that
run was stopped during the first routed round. The same command with 12
threads for every stage (``ECO_THREADS=12 ROUTE_THREADS=12
FLOW_THREADS=12``) then took the ECO from its routed database
(``5_2_route.odb``) through both routed repair rounds, the last-violation
stage, the swap stage, fill and GDS in 2 h 8 min (00:38 to 02:46).

Steps and figures
-----------------

Timing is the flow's: setup at SS, hold at FF, with ``constraints/flow.sdc``
(scan enable free, so that shift paths are timed as well).

.. list-table::
   :header-rows: 1

   * - step
     - figures (``build/eco/flow/reports/``)
   * - start, the frozen database on the frozen flow's extraction
     - setup -7.0 ps, hold -2.6 ps; on global-route parasitics -19.0 ps and +2.5 ps
   * - netlist comparison (``make eco-check``)
     - 457 cells taken (149 of them from ``eco/fragment.sv``), 53 new flops and one clock gate, 49 endpoints rewired; 27,232 endpoints compared, 0 differ
   * - patch
     - 450 cells added, 8 spares used (4 of them swapped to another master), 0 dead cells; 450 of 454 new or resized cells moved in legalization, at most 18.5 um; 836 nets touched, 380 of them lost their wires; the 32 flops of the new counter behind one new clock buffer (``clkbuf_eco_1``); setup -405.8 ps, hold -95.7 ps on global-route parasitics
   * - repair before routing, placement parasitics
     - 58 cells added, 106 resized (5 of them moved), 94 nets lost their wires; setup +7.0 ps, hold -85.7 ps left to the routed rounds
   * - detailed route on the kept wires
     - attempt 1 stopped at DRT-0206 on one net (``_030380_``), whose wires were removed; attempt 2 ended with 81 violations in 24 min 45 s
   * - flow extraction of the routed ECO
     - setup -49.6 ps (TNS -2.246 ns), hold -98.0 ps (TNS -0.545 ns), 128,150 instances
   * - first routed round (``5_3_repair``)
     - 5 tie cells, 23 slew buffers in 15 nets, 28 cells resized; setup -3.3 ps before the route; hold repair stopped at -47.7 ps (RSZ-0064); 179 instances more, so 151 hold buffers; its route from the guides 0 violations in 37 min 36 s; after it setup -27.3 ps (TNS -0.428 ns), hold -45.8 ps, 128,329 instances
   * - second routed round (``5_4_eco``)
     - 10 slew buffers, 67 cells resized, 1 cloned; setup -0.009 ps and hold -6.6 ps before the route; 130 instances more, so 119 hold buffers; route 0 violations in 36 min 36 s; after it setup -7.6 ps (TNS -0.028 ns), hold -5.7 ps, 128,459 instances
   * - last-violation stage (``5_5_fix``)
     - 4 slew buffers, 11 cells resized, 5 hold buffers (one each in front of the five endpoints under 5 ps); route on the kept wires 0 violations in 12 min 11 s; setup -2.6 ps (TNS -0.003 ns), hold +6.0 ps, 128,468 instances
   * - threshold swaps (``5_6_swap``)
     - 11 cells swapped on four endpoints within 3 ps; setup -2.6 ps on ``axis_tdata[222]``, where no cell of the path could move to a faster flavour, hold +6.0 ps
   * - ``make eco-gds``
     - stream passed its rule; 1,406,505 um of wire after the last route

Against the frozen database on the same flow extraction (setup -3.6 ps and
hold -2.6 ps after its own swap stage), the ECO ends 1.0 ps better in
setup, on the same output path (``u_egress.u_slice.read_copy[14][2]`` to
``axis_tdata[222]``), and meets hold by 6.0 ps; its routed rounds
repaired the whole block again. Sign-off read that path 2.4 ps worse than
the flow (below).

The new counter's clock
-----------------------

The patch hangs the new clock gate of the ``KEY_DROP`` counter on a leaf
net of the frozen tree and drives the counter's 32 flops through one new
buffer. At FF the flops' clock pins then see 328.3 ps, against 221.7 ps at
the scan flop ahead of ``count[0]`` in its chain. That lateness, not a logic
path, gave the -98.0 ps hold on the counter's scan inputs after the route,
and the routed rounds filled it with hold buffers. Hanging the gate higher
in the tree (at a tap net, as the frozen tree's gates are) might have left
most of those buffers out; it was not tried in this layout.

The first round's hold repair stopped at -47.7 ps on those scan inputs and
reported no buffers in its table, though the instance count rose by 151
besides its tie, slew and setup cells. A probe session that ran the same
repair alone, with the second round's margins (15 ps hold, 30 ps setup), on
the first round's database reached +5.3 ps with 109 buffers. Why the first
round stopped is not traced; the second round reached -6.6 ps.

The frozen check
----------------

The first whole sign-off run of the ECO failed ``frozen`` on placement with
11 changes that the exception list did not name: five port and repair
buffers of the frozen flow and one hold buffer of its last-violation stage,
each resized by the ECO's routed rounds and moved by at most 2.7 um in
legalization, and the five tie cells that the routed repair takes off and
puts back under new names. ``signoff/dtc_eco.toml`` names them now, with
that reason (``input*``, ``output*``, ``rebuffer*``, ``fix_hold*``, and
``*$_*__*``, which matches the five tie cells alone in the frozen database).
A first pattern for the tie cells, with a character class, matched nothing,
because the check takes only ``*`` as a wildcard.

Register names
--------------

The second whole sign-off run of the ECO failed ``equiv`` (703 of 23,124
registers differ from the synthesized netlist) and ``rtl`` (711 of 23,496),
all of them in the counters: the event registers ``u_regs.counter_event``,
the 20 frozen counters behind them, and the new counter 21, unmatched. The
event registers are one unpacked array that synthesis flattens from its last
element, so with a 22nd counter each frozen register ``counter_event[k]``
holds the bit that the patched synthesis names ``counter_event[k + 3]``.
``make eco-check`` had paired them by the values of their data inputs
(48 moved in its first matching round) and passed, but the patch step kept
the frozen names, and the sign-off pairs registers by name. A new step after
the ECO's final stage (``eco/names.tcl``) renames the 39 frozen event
registers and the new register that had the suffix ``_eco``; it changes no
master, place or wire, checks that each of the 42 event registers then holds
a name of the patched synthesis, and does nothing on a database that it has
renamed already. The GDS was streamed again from the renamed database.

Whole sign-off run
------------------

``signoff run signoff/dtc_eco.toml -j 12 --record --out
build/signoff/dtc_eco`` on the renamed database, 03:46 to 05:35:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    FAIL  slack        52 of 54 items passed
            fail output_setup/func/SS: -0.005046 ns (at least 0), u_egress.u_slice.read_copy[14][2]$_SDFFCE_PN0P_/QN to axis_tdata[222]
    ERROR equiv        5 of 6 items passed, 3009 s
            error registers: 508 of 23117 registers' next states are undecided: u_delineate.check_bad[0], ...
    SIGNOFF FAIL dtc_eco (not signed off): 24 passed; failed: equiv, slack, electrical; open: size, goals

Frozen 7 of 7, rtl 7 of 7, gatesim 24 of 24, bench 16 of 16, coverage,
mutants, crossings, drc 3 of 3, lvs 7 of 7, routing 6 of 6, placement, grid,
ir, power (103.748 mW), parasitics, macros, corners, clocks 21 of 21, sdc,
constrained and exceptions passed; hold is met in every mode (+6.6 ps).
``runs/signoff.csv`` holds the run's figures under ``dtc_eco``. The pending
rows of the three failures were written while the run went on; the run
still counts them as failed.

- ``electrical``: the fragment of the patch (``eco/fragment.sv``) reads
  ``core_rst_n`` for the reset of its reassembly logic (the test-mode bypass), and
  ``eco/fragment.map`` names the port as that input's source. The patch step
  wired the new AND gate (``eco_gate_336``) to the port's own net, beside
  the input buffer of the frozen flow. Commit 16761b7 has the patch step take
  the buffer's output; ``make eco-edit`` with it puts ``eco_gate_336`` A on
  the buffer's output net ``net24900``. The ECO has not been laid out again
  with it.
- ``slack``: the frozen revision's output path, 2.3 ps worse than there
  (-2.7 ps); the flow's extraction read -2.6 ps.
- ``equiv``: 508 registers undecided, all outside the patched instances (204
  of ``u_frame_sync.d1_struct``, 128 ``u_delineate.check_port``, 112
  ``check_pli`` and the other header check registers); every other register,
  output, clock, reset and macro input was proved. The frozen revision's
  equiv proved every register in 290 s. The likely cause, not checked, is
  that the patched resynthesis builds these XOR networks differently from
  the frozen synthesis, whose gates the ECO database keeps.

Own checks and views
--------------------

On the renamed database: ``scripts/check_scan.sh`` passed (16 chains,
23,121 flops, core_clk chains of 1,531 to 1,553, apb_clk chain of 96),
``make check-floorplan`` passed, ``scripts/check_vt_share.tcl`` passed (SLVT
8.8% of 117,179 cells) and ``scripts/check_reset_x.sh`` on the patched RTL
passed. ``make check-clock-tree`` on sign-off's SPEF failed: 390 core_clk
port registers more than 30 ps from the register mean at FF (-33.8 to
+35.7 ps; frozen revision 222), the 32 ``apb_prdata`` registers at SS, and
mean insertion 378.6 ps at SS and 261.9 ps at FF.

``make -j3 views VIEWS_BUILD=build/eco/dtc VIEWS_NAME=dtc_eco`` read back
with ``views: PASS`` once every view named the cell ``dtc`` (commit 40764f4;
the first run stopped at STA-1398 on a module named ``dtc_eco``). On the
views' netlist and SPEF: func and capture setup -2.6 ps and hold +6.0 ps,
shift +126.0 ps and +12.7 ps. ``make -j2 views-fault`` on these views
rejected each of its bad inputs.
