Bench of the key check (ECO revision)
=====================================

The cases of the key check were written from the Key check section of the
specification and the ``KEY_VALID``, ``KEY_DROP`` and requests-that-meet rows
of the interface description. They live in ``eco/bench.patch`` and extend six
of the twelve runs, because the bench has no room for a thirteenth. The
reference model drops a frame of key index 1 or 2 whose bit is clear after
the port filter, counts it in ``KEY_DROP`` and sets the continuation flag when
the frame has LF = 0. Where the specification leaves open which frame first
sees a ``KEY_VALID`` write, the frames near the write are judged afterwards
from the cycles of the access: a frame checked before the access starts keeps
the old value, one whose header word arrived after the access completed has
the new one, and between the two no frame returns to the old value after one
has seen the new. ``KEY_DROP`` must then equal the number of frames that did
not leave.

.. list-table::
   :header-rows: 1

   * - run
     - cases added
     - cycles before
     - cycles after
   * - ``filter``
     - each header lane with key indices 0 to 3 under ``KEY_VALID`` 0x6, 0x4, 0x2 and 0x0, with filtered, idle and empty frames of the same key index and ``KEY_DROP`` read after each lane; the flag of a dropped first fragment in each lane; drops in two or three lanes of one word (lane pairs 0-1, 0-2, 1-2, 0-3, 1-3, 2-3 and lanes 0-2) and 240 in consecutive cycles; dropped frames beside frames that fill the ring or the descriptor queue; frames waiting behind ``axis_tready`` while both keys are cleared; key 1 cleared and marked valid again while headers arrive
     - 72,528
     - 123,318
   * - ``reassembly``
     - first fragment and continuation both dropped; key marked valid between the fragments; continuation with the other key after a dropped first fragment; stored first fragment with its key cleared before the continuation (same key, other key, key index 3 and 0); blocked context; middle fragment; two key indices on one port in one FS frame; dropped first fragments beside twelve stored ones
     - 68,018
     - 93,218
   * - ``core_reset``
     - core reset in mid-traffic with key 2 invalid, first access after it reads ``KEY_VALID`` (0x6) or ``KEY_DROP`` (0), then traffic with both keys valid and with key 1 cleared
     - 80,368
     - 110,928
   * - ``apb_reset``
     - APB reset alone while key 1 frames are dropped, first access reads ``KEY_VALID`` (0x4); APB reset during traffic without key index 1, first access reads ``KEY_DROP`` exactly
     - 77,308
     - 85,388
   * - ``registers``
     - ``KEY_DROP`` cleared while three, three and two frames a cycle are dropped
     - 36,838
     - 39,138
   * - ``workload``
     - key 2 invalid from a cadence gap in FS frame 6 to one in FS frame 16, one key index per port in each FS frame
     - 27,098
     - 28,438

Every case passed. ``signoff run signoff/dtc_eco.toml --only
lock,design,bench -j 3`` on the patch of commit f30365c passed lock, design
and bench (16 of 16 items) with the figures below, and the bench runs took
18.3 s together (``rtl_simulation_s``, 16.2 s in the later mutants run),
against 16.0 s before.

.. list-table::
   :header-rows: 1

   * - figure
     - before the cases
     - with the cases
   * - ``bench_line_gbps``
     - 42.052
     - 42.052
   * - ``bench_grant_latency_cycles``
     - 6
     - 6
   * - ``bench_grant_queued_latency_cycles``
     - 18
     - 18
   * - ``bench_header_recurrence_cycles``
     - 1
     - 1

The workload dropped 10 frames by the key check. ``KEY_VALID`` written during
traffic dropped 16 frames of key 1, 13 of them certain from the timing, and
``KEY_DROP`` cleared during drops held 513 of 720 drops. The reassembly cases
counted 36 key drops in all.

``signoff run signoff/dtc_eco.toml --only lock,design,bench,mutants -j 3`` on
commit f30365c passed bench again and the mutants check (23.5 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1406 s
   all:     90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The six survivors are those that the frozen bench leaves (frame-sync loss
marker reset, bridge start condition, PLOAM input gate reset copy, BWmap
staging window, context-state reset, port filter gate reset copy), and no
mutant of that draw lies in the key check, ``KEY_VALID`` or the ``KEY_DROP``
counter. The draw therefore says nothing about the new logic. No further
draw (``--seed``) was run.

Each new comparison was seen to fail once on a bad expectation, in a copy of
the bench that was not committed: with the model left at the old
``KEY_VALID`` after a write, the filter and APB reset runs failed; without the
flag of a dropped first fragment, the filter and reassembly runs failed; and
with ``KEY_VALID`` kept over a core reset, the core reset run failed. The
workload did not fail without the flag, so it does not check the flag on its
own.

Open points:

- The clearing write of ``KEY_DROP`` can only be placed within its access, so
  a counter that lost the drops of the clearing cycle would read the same as
  one cleared a cycle later. The case checks that the value is the count from
  one word on, never part of a word's drops.
- The first access after a core reset has its setup phase in the
  ``apb_clk`` cycle in which the core logic leaves reset. The specification
  does not say whether an access whose setup phase falls inside the reset is
  affected, so no case sets it up that way.
- Gate-level simulation, coverage and every layout and timing check of the
  ECO revision have not been run.

Core reset run after the three-cycle reset cases
------------------------------------------------

With the key cases placed after the new three-cycle reset loops of the
frozen bench, ``make eco-bench ECO_JOBS=2`` fails one run:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 287 s
   fail run/test=core_reset: BENCH FAIL: grant 13 of FS frame 222: expected 0x172929b51a9e7532, seen 0x394c47ac6d41b532

The error comes in the traffic at the start of the first key case, before
its own reset, and the last reset before it was the one with ``test_mode``
set. The grants seen are grant 14 first, then entries with superframe
counters of FS frames long past, so the staging read pointer is one entry
ahead of the write pointer. Read from the RTL, ``read_select`` in
``dtc_bwmap`` has no hold mux and loads on every pulse of its gated clock.
With ``test_mode`` set the reset copy in the gate follows the pin one cycle
late, so the gate is forced open in the first cycle after the reset and the
pointer rotates from entry 0 to entry 1. The module is the same in the
frozen and the ECO revision. The frozen bench sends no grant after a reset
with ``test_mode`` set, so it does not see this.

The specification asks for a hold mux with the exact load condition on
gated registers and for an empty grant path after a core reset of three
cycles, so the RTL is at fault, not the model. The smallest fix is a hold
mux on ``read_select`` (``else if (select_enable[gnt_ready])``). The RTL is
left as it is and the run stays failing. The cause was read from the RTL and
the log; a probe simulation of the pointer was started but did not finish.
Other gated registers without a hold mux (for example ``cfg_onu_id`` and
``bm_cmd_row``) may load in the same cycle and have not been checked.
