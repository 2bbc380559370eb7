Context protocol models
=======================

Admission and the egress share the reassembly context table. The specification
sections "Admission and the received-word ring", "Reassembly contexts" and
"Egress" give the protocol. Two Murphi models, checked with Rumur, test it at
the smallest size at which requests collide: two ports, two contexts, a
descriptor queue of two entries and FS frames of up to two XGEM headers. Both
models are in ``model/`` and run with ``make model``.

Models
------

``context_messages.m`` treats admission and the egress as two processes. Every
header, frame end, uncorrectable header, sync loss, descriptor transfer and
egress write is a separate step, so any order between them is explored. The
egress takes released descriptors from the queue in order and sends its free
write as a message that reaches the table some time later.

``context_pipeline.m`` is clocked, and each step is one ``core_clk`` cycle of
the RTL's reassembly stages, with the registers of each stage:

.. list-table::
   :header-rows: 1

   * - stage
     - what the model holds and does
   * - s0
     - the word that leaves the port filter; the first header of each port in the word is compared with the context ports and with the lanes of the word in s1
   * - s1 (match)
     - the live, tag and match registers of every context, the match bypass for contexts allocated by the word just before, the free list, and allocation of free contexts in lane order
   * - s2 (admission)
     - the context states (free, open, closing, block, stale and FREE queued), the cut repair of a running frame, queue room in lane order, the FREE request, the running frame and the continuation flag
   * - write
     - the queue rows, written one cycle after admission, so the head sees an entry one cycle later; the skip bit of a cut frame
   * - output slots
     - two slots that the head fills whenever one is free, the egress turning from one slot to the other at each retired descriptor
   * - egress
     - the descriptor in the current slot; the free of a JOIN or FREE reaches the table and the free list one cycle after the descriptor retires

The tag, live and match registers follow matches and allocations only, never
the admission result, as in the RTL. The free of cycle ``t`` enters the free
list in the same cycle as the table, so the context can be allocated from
``t + 1`` but not in ``t``. No stall or bypass is modelled beyond those that
the specification states: the FREE request only in a cycle in which no lane
is eligible, the hold of a descriptor until its frame's last word is in, the
skip of a cut frame, and the two output slots. The match bypass is the one
addition. It is what keeps the specification's rule that each word is
admitted against the context states that the word before it left, now that
the match runs one stage ahead of admission.

On the line side, words arrive back to back or with idle cycles between
them. A word can start an FS frame (processed or not), carry up to two
headers, end the running frame, carry an uncorrectable header or a sync loss,
and its last header can run on into the next word. A sync loss can also come
in an idle cycle, as it does in the RTL when no word is held in delineation.
After a sync loss the next two FS frames are not processed, and the one after
them is the first processed frame.

In both models the OLT side sends legal traffic. A port that has a first
fragment outstanding sends its continuation as its first header of the next
FS frame, unless that header is lost. Losses are the ones the block can
suffer: ring room (a free choice for every lane in the admission stage),
descriptor room, PLI over 2048 bytes, a frame that is not processed, an
uncorrectable header, sync loss and a frame cut by ``dec_sof``. The egress can
take any number of cycles for a SEND, STASH or JOIN, which stands for
``axis_tready``, refused ring reads and the fragment-store reads.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - The egress frees only a closing context or one whose FREE was queued, meets STASH only for a context that is not free, JOIN only for a closing one and FREE only for one whose FREE was queued. A STASH never overwrites a stored fragment. In the pipeline model also: a header matches only an open or blocking context, no two lanes write one context, and admission never writes a context in the cycle in which the egress frees it.
   * - port
     - A JOIN joins the stored fragment of the port whose last fragment closed the context.
   * - data
     - A SEND carries a whole SDU or has ``axis_tuser`` bit 20 set. A JOIN carries the first fragment and the last fragment of one SDU, unless the stored fragment has bit 20 set. In the pipeline model also: a cut frame never reaches the egress, and an admitted frame is never skipped.
   * - order
     - Packets leave in the order in which their descriptors were admitted (sequence numbers modulo 2, which also catch a lost packet). In the pipeline model no descriptor leaves the queue before its frame's last word has been admitted.
   * - leaks
     - Two frame ends after traffic stops no context is open or blocking, and once the queue, the output slots and the egress are empty every context is free.
   * - deadlock
     - No state without a successor (Rumur ``--deadlock-detection stuck``).

The message model tells the fragments of different SDUs apart by watching one
first fragment, chosen freely, in each run. A join of two SDUs fails the check
in the run that watches either of them. Bit 20 of a stored fragment is kept
with it in the fragment store and leaves on its beats of the joined packet.

Each check was seen to fail once on a model with a rule removed. For the
message model: no frame-end sweep (leak invariant), a stale context that
queues FREE again (ownership), a JOIN that leaves the context open
(ownership), and the first of the earlier cases below (data). For the
pipeline model,
each with two FS frames of traffic and with middle fragments, long fragments,
uncorrectable headers and sync loss switched off:

.. list-table::
   :header-rows: 1

   * - rule removed
     - check that failed
   * - match bypass for a context allocated by the word just before
     - data (a joined packet that is not one SDU)
   * - allocation in lane order (both lanes take the first free context)
     - ownership (two lanes write one context)
   * - the cut stash's open context blocks a lane of the cutting word
     - ownership (JOIN with no stored fragment)
   * - hold of the running frame's descriptor at the queue head
     - order (a descriptor leaves before its frame's last word)
   * - frame-end sweep in the match stage
     - leaks (open or blocking context after two frame ends)
   * - cut of a running JOIN makes its context stale
     - leaks (context not free after the egress has drained)

A run with an assertion at a JOIN, at a lane blocked by a cut stash, and at a
hit through the match bypass fails on each, so these paths are reached.

Results
-------

``make model`` compiles each model with ``rumur --threads 2`` and
``cc -O2 -mcx16``, runs it with a limit of 300 s, and fails on an error or
time-out.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``context_messages.m``
     - as committed
     - 12,455,540
     - 65,122,616
     - 140 s, 2 threads
     - no error
   * - ``context_pipeline.m``
     - as committed: two FS frames of traffic, sync loss switched off
     - 324,604
     - 2,810,668
     - 158 s, 2 threads
     - no error
   * - ``context_pipeline.m``
     - ``SYNC_LOSS`` set to ``true``
     - 1,009,700
     - 12,779,766
     - 899 s, 1 thread
     - no error
   * - ``context_pipeline.m``
     - three FS frames of traffic, sync loss only (the other line events and idle cycles switched off), and no empty frames after the traffic stops
     - 2,209,047
     - 17,251,888
     - 1,698 s, 1 thread
     - no error

The whole target took 5 min 28 s including compilation, on a machine shared
with other runs. The last two rows were run by hand, with
the constants changed in a copy of the model and ``--threads 1``, because they
run past five minutes. The last one cannot reach the leak checks, because no
frame ends after its traffic stops, so it checks ownership, port, data and
order only. With sync loss the two-frame model takes 288 s with two threads
on a shared machine, too close to the limit to be part of ``make model``. A run
of the committed model with three FS frames of traffic and no idle cycles
was stopped after 1,125 s with two threads, at more than 2,840,000 states
and 845,000 still queued and no error so far. It did not finish, so it is no
result, and three frames of traffic have not been checked.

Cases found
-----------

The earlier models, with one admission stage, found the three cases below.
Each is written as a bench stimulus. Ports A and B are enabled, every frame
is processed unless stated, and the egress keeps up.

First fragment dropped with a context free (both models)
   Frame n: the last XGEM frame is a first fragment of port A, dropped for
   ring room (``axis_tready`` held low until the ring is full) while a context
   is free. Frame n+1: A's last fragment. Nothing records the drop, so A's
   tail matches no context and leaves as a whole SDU without bit 20. The rules
   table must have the row: LF = 0, none matches, a free context, not admitted
   (ring or descriptor room), so the frame is dropped and the context becomes
   block (tag ``m``). The expected result is A's tail dropped and counted in
   ``FRAG_DROP``, and its context free again after the frame end of n+1.
   ``context_messages.m`` reproduces it with ``BLOCK_ON_ADMISSION_DROP`` set
   to ``false``.

Two allocations in one word
   The last word of frame n holds two first fragments, port B in lane 0 and
   port A in lane 1, and B is dropped for ring room. If both lanes read the
   table as it was at the start of the cycle, both take the first free
   context. A's open context overwrites B's block context, and B's last
   fragment in frame n+1 leaves as a whole SDU without bit 20. The lanes of
   one word must be allocated in lane order, each lane seeing the matches,
   allocations and queue entries of the lanes before it in the same cycle.
   The statement that only the first header of a port in a frame can match
   also depends on this rule, because a continuation and a whole SDU of one
   port can share a word. The expected result is a JOIN for A and a drop of
   B's tail.

Frame end ahead of the last headers
   The last word of frame n holds a first fragment of port A, and frame n+1
   starts with A's last fragment. If the frame-end sweep, the tag change and
   the continuation flag act when ``dec_sof`` enters the pipe, A's header is
   still in the stages before admission. It is admitted with the tag of frame
   n+1, its continuation then looks for tag n, and A's tail leaves as a whole
   SDU. The frame-end actions must take effect after the last header of frame
   n and before the first header of frame n+1, so the ``dec_sof`` mark travels
   down the pipe with its word. The expected result is one joined packet for
   A.

The pipeline model at the RTL's stages found no counterexample against the
RTL. Every error it reported while it was written was a fault of the model
itself. One of them is worth keeping in mind for any later check of the
leaks: words that are still in the stages ahead of admission carry the frames
that were sent before the traffic stopped, so the frame ends that the leak
checks count are those of ``dec_sof`` marks sent after it, counted when they
reach admission. The model checks these properties of the RTL's stages with
assertions, and none failed:

* The match view (live, tag and match registers) agrees with the table: a
  header matches only a context that is open or blocking when it reaches
  admission one cycle later.
* At most one lane of a word writes a context, and admission never writes a
  context in the cycle in which the egress's free reaches the table. If it
  did, the lane's write would win over the free while the free list already
  held the context.
* The descriptor of a running frame is held at the queue head until the
  frame's last word has been admitted, and the entry that a cut skips is
  exactly the cut frame's.

No bench test was added, because the model gave no counterexample. The paths
that the rules removed above break are exercised by existing cases:
``test=reassembly`` (two allocations in one word, in every header lane) and
``test=cut`` (a first fragment cut by ``dec_sof`` whose continuation is in
the header lanes of the cutting word).

The models also rely on two details that the RTL keeps. A stale context
holds a flag that its FREE has been queued (the sixth state of the RTL's
one-hot state), so that it queues exactly one. The continuation flag of a
stored fragment is kept with the fragment.

Not covered
-----------

The message model covers two headers per FS frame, two contexts, a
two-entry queue and one watched SDU. Ring room is a free choice at each
header rather than a count of words.

The pipeline model is bounded to finish within five minutes. Its traffic
spans two FS frames (``FRAME_LIMIT``), after which only empty frames follow once the
traffic has stopped, so that the leak checks can act. It has two lanes in
place of four, two contexts in place of ``REASM_CONTEXTS``, and a queue of two
entries in place of 32 ahead of the two output slots. Sync loss is switched off in ``make model`` and was checked by the hand runs
in the table above. The ring
is not modelled: ring room is a free choice for each lane, which also stands
for the eight superframe counters of the queue, and a frame runs on into one
more word at most, with idle cycles between its words. The order of the ring
read refusal, the ring pointers and the counters are not modelled. The port
of a context that is not open or blocking is left undefined, tags are kept
relative to the frame parity, and sequence numbers relative to the next
expected packet. Every use of these in the RTL is gated by the context being
live or the packet being in flight, so this only merges states.

Neither model covers the port filter. A port that software enables between
a first fragment and its continuation lets the tail leave as a whole SDU
without bit 20, because the filtered first fragment sets no flag. Neither
model covers a core reset.
