ECO key check: a dropped continuation and its context
=====================================================

The key check of the first ECO patch dropped a header by clearing its lane
keep bit in the last filter stage. Reassembly then never saw the header, so a
continuation dropped by the check left its context open for the rest of the
FS frame, and the next frame of the same port that passed the check was taken
as the continuation. The ECO bench reproduces it with a first fragment stored
under key index 1, the index retired between the frames, the tail dropped in
the next frame, and the index marked valid again while the decoder pauses
inside that frame:

::

    reassembly: beat 0 of B: key 1 flags 0x03 ... ifc 21 (the stored 400 bytes)
    13 unexpected beats, one packet of 18 beats
    JOINED reads 134, expected 132
    BENCH FAIL (30 errors)

Fix
---

The keep bit stays as in the frozen revision, and a key-drop bit is
registered beside it. A key-dropped lane takes part in the port compares and
the context match. It never allocates a context (``s1_keep`` is cleared for
it), and in the admission stage it is refused as a double match is
(``a_multi`` is set for it), so a matched context becomes stale for LF = 1
and block with the frame's tag for LF = 0. It counts in ``KEY_DROP`` alone,
because ``dropped_frag`` is cleared for a refused key-dropped lane. A key drop
with LF = 0 that meets no context sets the continuation flag through
``lane_no_context``, in place of the loss marker of the first patch.

The fragment (``eco/fragment.sv``) writes these four changes against the
frozen netlist's data inputs, and the new flops' cones come from the patched
synthesis.

Netlist comparison
------------------

``make eco-check`` on the frozen synthesis of this session's rebuild (RTL
23f0ffb):

.. list-table::
   :header-rows: 1

   * - figure
     - first key-check patch (eleventh pass)
     - this patch
   * - cells taken, fragment cells among them
     - 397
     - 457, 149
   * - new flops and clock gates
     - 42 and 1
     - 53 and 1
   * - endpoints rewired
     - 38
     - 49
   * - endpoints compared, differing
     - 27,221, 0
     - 27,232, 0
   * - endpoints equal on random patterns only
     - 6,547
     - 5,362

The first check left the four ``u_reassembly.ring_ok`` data inputs undecided
at 30 s of solver time, which the check counts as a difference now that the
reassembly is among the patched instances. The comparison script found no
instance whose parameter list spans lines, so ``u_reassembly`` had been left
out of that list. One query of up to 900 s for each undecided cone proved all
four equal (``check: 0 endpoints differ ... PASS``).
``make eco-check-fault`` fails on the frozen netlist as it should (53
endpoints differ, 53 registers without a frozen pair).

Bench
-----

The three new cases of the ECO bench's reassembly run (the continuation
dropped with key index 1 marked valid again inside the frame, the same with
key index 2, and a key-dropped middle fragment) fail on the first patch and
pass on this one. ``make eco-bench`` passed 16 of 16 items
(``bench_grant_queued_latency_cycles`` 9 in the workload run).
