Twelfth pass: the whole flow again on a new machine, and threshold swaps
=========================================================================

The RTL of commit 23f0ffb from synthesis to GDS on a new machine, whose build
folder started empty, with the flow of commit 5deded4 (``make route gds
FLOW_THREADS=8 ROUTE_THREADS=12``, 17:38 to 21:19, 3 h 41 min). Every routed
stage read its SPEF once for each corner, which the eleventh pass had only in
its last-violation stage. The stages up to global route repeated the tenth
pass's figures, not the eleventh's.

Figures
-------

Flow figures: setup at SS and hold at FF with the flow's constraints; on the
routed database, with the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - instances
   * - tree (``4_cts``)
     - +3.1
     - 0
     - +7.4
     - 125,533
   * - global route (``5_1_grt``)
     - +2.0
     - 0
     - +4.2
     - 126,052
   * - detailed route (``5_2_route``), 0 violations, 1,393,686 um
     - -21.4
     - -231.4
     - -17.6
     - 126,052
   * - first routed repair (``5_3_repair``)
     - -21.7
     - -223.9
     - -4.5
     - 127,434
   * - second routed round (``5_4_eco``)
     - -27.3
     - -132.2
     - -1.8
     - 127,623
   * - last-violation stage (``5_5_fix``)
     - -3.6
     - -3.6
     - -2.6
     - 127,658
   * - threshold swaps (``5_6_swap``)
     - -3.6
     - -3.6
     - -2.6
     - 127,658

The last-violation stage buffered 52 pins within 10% of the slew limit and 13
hold endpoints, and its resizer pass read -0.4 ps before the route. After the
route on the kept wires one setup endpoint and one hold endpoint were left:

::

    axis_tdata[222] (output)              726.39  729.99   -3.60 (VIOLATED)
    u_port_filter.g_stage[0].word_value[132]$_DFF_P_/D  321.01  318.37   -2.64 (VIOLATED)

Threshold swaps
---------------

Stage ``5_6_swap`` (``flow/route_swap.tcl``) moves cells on the worst path
of each endpoint under 3 ps of setup one flavour faster, or under 2 ps of
hold one flavour slower, where the other check keeps 15 or 20 ps at the
cell's output. A flavour keeps the cell's outline and pins, so no wire
changes and the stage's extraction stays valid. It swapped 21 cells and
lifted the three endpoints between +2.3 and +2.8 ps above +3.3 ps, so the
next one is ``axis_tdata[79]`` at +3.3 ps. It could not mend either miss:

- every data cell on the path to ``axis_tdata[222]`` is already SLVT, and
  the launching flop ``u_egress.u_slice.read_copy[14][2]`` (RVT, 115.8 ps
  from clock to output) keeps less than 15 ps of setup at its own data input,
  which the ``axis_tready`` paths load;
- the cells on the hold path of the port filter's stage-0 word register are
  RVT, which has no slower flavour in the flow's libraries.

In the session that made the swaps, ``worst_slack`` read -523 ps after
``replace_cell`` while ``report_checks`` read -3.6 ps, and a fresh session on
the saved database read -3.6 ps. The stage now reads the SPEF and the
constraints again before its report. A first version that queried slack
while it still held the path objects crashed in ``getProperty``.

Not done
--------

The misses are left as they are: the next step is a faster flop for
``read_copy[14][2]`` with the setup at its data input checked on sign-off's
parasitics, and a delay cell in front of the word register's data input,
which needs a route of its own.

Own checks on the final database: ``scripts/check_scan.sh`` passed (16
chains, 23,070 flops), ``make check-floorplan`` passed, and the SLVT share is
8.6% of 116,369 cells (limit 25%). The layout picture is
``runs/dtc-routed.png`` (``make routed-image``).

``make check-clock-tree`` on sign-off's SS and FF parasitics fails: 222
``core_clk`` port registers lie more than 30 ps from the register mean at FF
(-35.2 to +33.8 ps; mean 260.8 ps, skew 82.1 ps) and the 32 ``apb_prdata``
registers at SS (eleventh pass: 59 and 32).

Sign-off
--------

``signoff run signoff/dtc.toml -j 8 --record`` on the final database, 21:48
to 23:54, beside the ECO's layout run:

::

    OPEN  slack        49 of 54 items passed, 4693 s
        fail output_setup/func/SS: -0.002749 ns (at least 0), u_egress.u_slice.read_copy[14][2]$_SDFFCE_PN0P_/QN to axis_tdata[222]
        fail hold/func/FF: -0.002639 ns (at least 0), u_delineate.hdr_data[81]$_DFF_P_/QN to u_port_filter.g_stage[0].word_value[132]$_DFF_P_/D
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN dtc (not signed off): 25 passed; open: size, slack, goals

The same two endpoints miss in capture (setup) and in shift and capture
(hold). Sign-off read setup 0.9 ps better than the flow on this pass, where
it had read the eleventh pass's last miss 2.5 ps worse. Every other check
passed, electrical with 19 of 19 items and power at 103.92 mW. The figures
are in ``runs/signoff.csv`` (``--record``).

``make -j2 views`` on this database, with sign-off's parasitics, ended
``views: PASS``. On the views' netlist and SPEF the func constraints read
setup -3.6 ps and hold -2.6 ps, and shift +230.5 ps and +8.9 ps.
