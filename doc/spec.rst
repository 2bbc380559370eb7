Downstream TC deframer specification
====================================

The downstream TC deframer (``dtc``) receives the corrected and descrambled
downstream frame of a 50G-PON ONU from the LDPC decoder, one 256-bit word per
cycle, and sends three kinds of output. Grants for the ONU's own Alloc-IDs go to
the upstream burst controller over a 64-bit valid/ready link. PLOAM messages for
the ONU are queued for software. XGEM frames whose port-ID is enabled are
reassembled into SDUs and leave, still encrypted, on a 256-bit AXI4-Stream
towards the packet engine. Software controls the block over APB.

The block is one flat hard macro in ASAP7. ``core_clk`` runs at 1.0 GHz and
``apb_clk`` at 100 MHz, asynchronous to each other. The main pipeline never
stalls, because the decoder has no backpressure. Every word that enters is
processed, dropped with a counter, or written to the received-word ring.

The block exists in two revisions. The frozen revision (``ID`` 0x0D7C0001)
is built from the RTL as frozen for sign-off. The ECO revision (``ID``
0x0D7C0002) is the same RTL with the patch in ``eco/``, applied to a copy at
build time, and adds the key check of the header lanes (see Key check). It is
implemented as an ECO on the routed database of the frozen revision.
Everything in this document holds for both revisions unless a section says
otherwise.

The frame formats are those of ITU-T G.9804.2, *Higher speed passive optical
networks: Common transmission convergence layer specification*, in its clauses
on the downstream FS frame (FS header, bandwidth map, PLOAM partition and FS
payload) and on XGEM framing. The field widths that the block uses are typed in
below. Where this document fixes a detail that the block needs and the
recommendation leaves to the implementation (the packing of the FS header
fields, the order of the two BWmap parts), the layout below is normative for
this block.

Word and byte order
-------------------

Byte 0 of a word is the first byte on the line and lies in ``dec_data[255:248]``.
Byte ``i`` lies in ``dec_data[255-8*i -: 8]``. The word holds eight 4-byte lanes
(lane ``j`` is bytes ``4*j`` to ``4*j+3``) and four 8-byte slots (slot ``s`` is
``dec_data[255-64*s -: 64]``). Within a field, the most significant bit is sent
first.

An FS frame is every word from a word with ``dec_sof`` high up to the word
before the next one. Its length is not checked against the line rate, so
testbenches can run short frames.

Protected structures
--------------------

The SFC structure, the FS header, the allocation structure and the XGEM header
are each eight bytes: 51 bits of fields followed by a 13-bit HEC. The HEC is a
BCH(63,51) code with generator polynomial
``x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1`` over the 51 field bits (bits 63 to
13 of the structure as the coefficients of ``x^62`` down to ``x^12``), giving
the twelve check bits 12 to 1, and an even parity bit 0 over all 64 bits.

The receiver computes the 12-bit syndrome and the parity of all 64 bits.

.. list-table::
   :header-rows: 1

   * - syndrome
     - parity
     - outcome
   * - zero
     - even
     - good
   * - zero
     - odd
     - parity bit in error, fields good (counted as corrected)
   * - equals ``x^i mod g(x)`` for some ``i`` in 0 to 62
     - odd
     - bit ``i`` of the codeword is inverted back (corrected)
   * - any other
     - any
     - uncorrectable

Only single-bit errors are corrected. A structure with an uncorrectable HEC is
never used.

.. list-table:: Field layout of the protected structures (bits of the 64-bit slot)
   :header-rows: 1

   * - structure
     - fields, from bit 63 down
   * - SFC structure
     - superframe counter (51)
   * - FS header
     - BWmap part 1 length N1 (11), BWmap part 2 length N2 (11), PLOAM count P (8), reserved (21)
   * - allocation structure
     - Alloc-ID (14), DBRu (1), PLOAMu (1), StartTime (16), GrantSize (16), FWI (1), BurstProfile (2)
   * - XGEM header
     - PLI (14), key index (2), XGEM port-ID (16), options (18), LF (1)

Frame layout
------------

Counting 8-byte slots from slot 0 of the frame's first word, an FS frame holds:

.. list-table::
   :header-rows: 1

   * - slots
     - content
   * - 0
     - SFC structure
   * - 1
     - FS header
   * - 2 to N1+1
     - BWmap part 1, one allocation structure a slot
   * - next 6*P
     - P PLOAM messages of 48 bytes (six slots each)
   * - next N2
     - BWmap part 2
   * - the rest of the frame
     - FS payload: XGEM frames

A PLOAM message starts with a 10-bit ONU-ID in bits 63 to 54 of its first slot.
The rest of its 48 bytes are passed to software unchanged.

The FS payload is a sequence of XGEM frames, each an 8-byte XGEM header
followed by ``4*ceil(PLI/4)`` bytes of payload, of which the first PLI bytes
are the SDU fragment and the rest are padding. XGEM frames are therefore
4-byte aligned and can start at any of the eight lanes of a word. The
intra-frame counter of an XGEM frame is the offset of its header from the start
of the FS frame in 4-byte units (18 bits). Port-ID 0xFFFF marks an idle frame.
LF = 1 marks the last (or only) fragment of an SDU. Key index 0 means
unencrypted, 1 and 2 name the two keys, and 3 is reserved.

Pipeline
--------

The main pipeline runs in ``core_clk``. A word passes the register stages
below in order, together with its ``dec_sof`` mark and loss flag, so that a
frame start or a loss acts on the words that it belongs to. Every stage takes
one cycle, except ``held``, where a word waits until the next word arrives
(see Header delineation).

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - registers
     - work done before the registers load
   * - D0
     - frame sync
     - ``d0_*``
     - input register at the decoder pins
   * - D1
     - frame sync
     - ``d1_*``
     - HEC syndrome and correction of the four slots
   * - section
     - frame sync
     - ``sec_*``
     - sync state, local superframe counter and section map of the word
   * - held
     - delineation
     - ``held_*``
     - the word waits for the first lane of the next word
   * - check
     - delineation
     - ``check_*``
     - eight header checkers on the 288-bit window
   * - chain
     - delineation
     - ``chain_*``
     - next header after each lane, and the header after that
   * - loop
     - delineation
     - ``loop_*``
     - header chains from each of the eight start lanes
   * - header
     - delineation
     - ``hdr_*``
     - header-position loop and crossbar to the four header lanes
   * - filter 1 to 4
     - port filter
     - ``g_stage[0]`` to ``g_stage[3]``
     - bitmap address, macro read, 16-bit group select, bit select and (ECO revision) key check
   * - s1
     - reassembly
     - ``s1_*``
     - spans of the lanes, port compares against the contexts
   * - s2
     - reassembly
     - ``s2_*``, ``a_*``
     - context match and allocation
   * - admission
     - reassembly
     - context state, ring pointers, ``write_*``
     - ring room, queue room and context rules; ring write register and descriptor write stage
   * - write
     - reassembly
     - ring banks, queue rows
     - ring bank write, descriptor queue row write

With a word on every cycle, a word that is on ``dec_data`` in cycle ``t`` is
written to the ring at the end of cycle ``t + 15``, and a descriptor admitted
with it is in the queue from cycle ``t + 16``. The header-position loop in the
header stage closes in one cycle (see Header delineation). Admission is a
recurrence as well: each word is admitted against the ring room, queue room
and context states that the word before it left, so that stage is not split.

Frame synchronization
---------------------

The block keeps a local superframe counter and one of three states.

.. list-table::
   :header-rows: 1

   * - state
     - event at the SFC structure of a frame
     - next state
   * - hunt
     - HEC good or corrected: the local counter is loaded from it
     - pre-sync
   * - pre-sync
     - HEC good or corrected and the counter equals the local counter plus one
     - sync
   * - pre-sync
     - otherwise
     - hunt
   * - sync
     - HEC good or corrected and equal to the local counter plus one
     - sync
   * - sync
     - otherwise, for the second frame in a row
     - hunt (sync loss)

The local counter advances by one at every frame met in pre-sync or sync, the
frame that returns the state to hunt included. A frame is processed only when
the state after its SFC structure is sync, its SFC structure was accepted, and
its FS header is good or corrected. The BWmap, PLOAM messages and payload of
any other frame are ignored and the frame is counted as dropped. The state is
readable in ``STATUS``.

Sync loss ends delineation, moves every open or blocking reassembly context to
the stale state, and drops any XGEM frame whose last word has not yet been
received.

BWmap and grants
----------------

Sixteen Alloc-ID registers hold the ONU's own Alloc-IDs, each with a valid bit.
An allocation structure of a processed frame whose HEC is good or corrected and
whose Alloc-ID matches a valid register produces one grant. Allocation
structures of both BWmap parts are treated alike. Structures with an
uncorrectable HEC are counted and skipped.

.. list-table:: Grant word on ``gnt_data``
   :header-rows: 1

   * - bits
     - field
   * - 63:50
     - Alloc-ID
   * - 49:34
     - StartTime
   * - 33:18
     - GrantSize
   * - 17:16
     - BurstProfile
   * - 15
     - DBRu
   * - 14
     - PLOAMu
   * - 13
     - FWI
   * - 12
     - BWmap part (0 for part 1, 1 for part 2)
   * - 11:0
     - superframe counter, bits 11:0

Grants leave in the order of their structures in the frame, one per transfer
(``gnt_valid`` and ``gnt_ready`` high at a rising edge). ``gnt_valid`` stays high
and ``gnt_data`` stable until the transfer. Let ``t`` be the cycle in which the
last byte of a grant's allocation structure is on ``dec_data`` with ``dec_valid``
high. The grant is offered (``gnt_valid`` high with its data) in cycle

``max(t + 6, a + 1)``

where ``a`` is the cycle in which the previous grant was transferred. A grant
waits from the cycle in which the last byte of its allocation structure is on
``dec_data`` until its transfer. The rule holds while the grant queue macro is
unused, which is the case while fewer than 30 grants are waiting.

The requirements bound the time from the last byte of an allocation structure
to its grant being offered at 9 cycles, for every grant while ``gnt_ready``
stays high. Waits caused by ``gnt_ready`` low are the upstream controller's.
The block does not meet this bound when more than a few grants arrive
together, because the link sends one grant a cycle while up to four
structures arrive in a word. By the rule above, the ``k``-th structure
(``k`` from 0) of back-to-back words is offered ``6 + k - floor(k/4)`` cycles
after its last byte. The sixth grant therefore comes at 10 cycles and the
sixteenth at 18. With 32 own structures in one BWmap, which starts at slot 2,
the last is offered up to 29 cycles after its last byte.

.. list-table:: Grant latency figures of the testbench
   :header-rows: 1

   * - figure
     - measures
     - against 9 cycles
   * - ``grant_latency_cycles``
     - ``offer - t`` of a grant that finds no earlier grant waiting, which is 6
     - met
   * - ``grant_queued_latency_cycles``
     - the largest ``offer - t`` over every grant of the runs in which ``gnt_ready`` stays high
     - not met

Up to four grants arrive in one cycle. They enter a staging buffer of 32 flop
entries that accepts four a cycle and releases one. When the staging buffer is
more than 28 entries full, its oldest entries spill into the 128-entry grant
queue macro, one a cycle, and from then on grants reach the link from the macro
until it is empty again, so order is kept. The macro is single-port: a read to
refill the four-entry output FIFO has priority over a write from staging. A
grant that finds no room in the staging buffer at the start of its cycle is
dropped and counted in ``GRANT_DROP``. The grant path holds 165 grants at most
(output register, output FIFO, macro and staging). Because staging drains one
grant a cycle, a drop can happen before the macro is full. With ``gnt_ready``
low from an empty path, grants arriving four a cycle fill the output register
and the 32 staging entries, so 33 are held and the 34th is dropped. Sixteen
Alloc-IDs in both BWmap parts give at most 32 own structures in one frame.
While the macro holds grants and ``gnt_ready`` is high, every cycle reads the
macro, so new grants wait in staging and are dropped once it is full. With
the macro in use a grant can wait longer than the rule above, but the link
never idles while a grant waits and ``gnt_ready`` is high.

PLOAM messages
--------------

A PLOAM message of a processed frame is kept when its ONU-ID equals
``ONU_ID`` or is the broadcast value 0x3FF. Messages arrive as four 64-bit
entries a cycle, and the queue macro takes one entry a cycle, so a staging
buffer of 24 entries (four messages) sits in front of it. A kept message is
accepted whole when both of these hold at the cycle of its first entry:

- the staging buffer has six free entries, after the entries of the message
  before it that arrive in the same word and the one entry that leaves
  staging in that cycle,
- the queue and staging together hold fewer than 21 messages.

Otherwise it is dropped whole and counted in ``PLOAM_DROP``. Five kept
messages back to back are accepted, and the sixth is dropped. Writes from
staging have priority over software reads of the queue. The queue holds 21
messages of six entries (126 of its 128 words).

Software reads a message with twelve reads of ``PLOAM_DATA``, most significant
half of each entry first. ``PLOAM_COUNT`` gives the number of whole messages
waiting. A read of ``PLOAM_DATA`` with no message waiting returns zero and sets
``apb_pslverr``. A kept message that is cut short by the end of its FS frame is
abandoned and counted in neither ``PLOAM_KEPT`` nor ``PLOAM_DROP``. An
abandoned message no longer counts against the 21 messages, and its staged
entries count against the staging room until they drain.
``PLOAM_KEPT`` counts a message when it becomes readable, and a partly read
message counts in ``PLOAM_COUNT`` until its twelfth read.

Header delineation
------------------

Delineation starts at the first payload slot of every processed frame. The
position of the next XGEM header is held as an offset in 4-byte lanes from the
start of the current word. For every word, eight speculative HEC checkers
decode a candidate header at each of the eight lanes, using the 288-bit window
of this word and the first lane of the next word. For each of the eight start
lanes the chain of header positions inside the word and the exit offset into
later words are computed from the corrected PLI values. The position register
then needs only a comparison with 8, a subtraction of 8, and a selection of one
of eight precomputed chains, so it closes in one cycle: the header positions of
a word decide where the next word's headers start, and a new word can be taken
every cycle.

Because of the window, a word is delineated when the next word arrives, or at
the next ``dec_sof``. A header that starts in lane 7 of the last word of a
frame is incomplete, ends delineation for that frame and sets the
continuation flag, as a loss of delineation does.

At most four headers start in one word (a frame is at least eight bytes). They
go to four header lanes in order of position: the first header in the word to
lane 0 and so on.

An uncorrectable header ends delineation until the next processed frame. The
frames after it in that FS frame are lost, and a continuation that could have
been among them is handled as in the reassembly section below. A corrected
header is used and counted. An idle frame (port-ID 0xFFFF) and a frame with
PLI 0 carry no SDU bytes. They are skipped and not counted as filtered.

Port filter
-----------

A 65,536-bit bitmap enables port-IDs. It is held four times, once per header
lane, in a 256 x 256 macro each: row ``port_id[15:8]``, bit ``port_id[7:0]``
(bit 0 is ``rd_out[0]``). All copies are written together. A frame whose bit is
clear is dropped and counted in ``FILTERED``.

Software writes a row by loading the eight 32-bit ``BITMAP_DATA`` registers
and writing ``BITMAP_CMD`` with the row and the write bit. The write is
performed in the first cycle in which no lane looks up, so it can wait while
headers arrive in every cycle. The APB access completes when the row is
written. A lookup in the same cycle as the write can not occur. A read command
copies the row of copy 0 into ``BITMAP_DATA``. After a core reset the bitmap
is cleared row by row, 256 cycles, and a ``BITMAP_CMD`` access waits
(``apb_pready`` low) until the clear has ended. A frame that reaches the
filter during the clear is dropped and counted in ``FILTERED``, as if its bit
were clear.

Key check
---------

The ECO revision drops every XGEM frame whose key index names a key that
software has not marked valid. The OLT can reuse a retired key index, and
the packet engine would otherwise decrypt such a frame with the wrong key.
Two bits of ``KEY_VALID`` mark key index 1 and key index 2 as valid. Key index
0 (unencrypted) is never checked. Key index 3 is reserved, and the frozen
revision passes it unchanged to ``axis_tuser`` for the packet engine to
handle, so the check passes it as well.

The check is made on each of the four header lanes in the last filter stage,
in the same cycle as the bitmap bit select. Its result is registered as a
key-drop bit beside the lane keep bit and travels with the lane to
reassembly. A frame is kept when its port bit is set, it carries SDU bytes,
and its key index is 0, 3 or the index of a valid key.

.. list-table::
   :header-rows: 1

   * - port bit
     - key index
     - outcome
     - counted in
   * - clear
     - any
     - dropped by the port filter
     - ``FILTERED``
   * - set
     - 0 or 3
     - kept
     -
   * - set
     - 1 or 2, key valid
     - kept
     -
   * - set
     - 1 or 2, key not valid
     - dropped by the key check
     - ``KEY_DROP``

Idle frames and frames with PLI 0 are neither checked nor counted, as in the
port filter. Every frame is counted once, so a frame whose port bit is clear
counts in ``FILTERED`` alone. Up to four frames can be dropped in one cycle,
one per lane, and ``KEY_DROP`` counts each of them. The check adds no cycle to
the pipeline, and throughput and the header recurrence are those of the
frozen revision, because the key-drop bit is registered beside the keep bit
and the frame is refused within the admission stage's own cycle.

A frame dropped by the key check reaches the match and admission stages of
reassembly and is refused there. It takes no ring room, descriptor or
context, never leaves, and counts in ``KEY_DROP`` alone, never in
``FRAG_DROP``, ``DROP_RING`` or ``DROP_DESC``. A ring word is written only
when it holds a byte of an admitted frame, so the words of a dropped frame are
not written unless they also hold an admitted frame, and the egress sends only
the PLI bytes of each descriptor.

``KEY_VALID`` resets to both keys valid. The ECO revision then behaves exactly
as the frozen revision until software writes the register, so software and
testbenches written for the frozen revision run on it unchanged.
``KEY_DROP`` is a 32-bit event counter like the others: it wraps at 2^32, a
write of any value clears it, and the drops of the clearing cycle are kept.
Key drops raise no interrupt, because, like a filtered frame, they follow from
software's own setting. A core reset alone returns ``KEY_VALID`` to both keys
valid and clears ``KEY_DROP``. An APB reset alone changes neither, because
both live in ``core_clk``.

A write of ``KEY_VALID`` acts on frames checked in the cycle after its
``core_clk`` write cycle and later. Frames checked before it are not checked
again. They leave with their key index however long they wait in the ring
or behind ``axis_tready`` low, and a first fragment held in the fragment store
is not checked again at its join. Because ``apb_clk`` and ``core_clk`` are
asynchronous, which frame in the pipeline is the first to see the new value is
free.

A fragmented SDU meets the check once per fragment, with each fragment's own
key index. A key-dropped frame that is the first header of its port in the FS
frame and matches that port's open or blocking context acts on that context
as any dropped frame does (see Reassembly contexts). With LF = 1 the context
becomes stale, and its FREE discards any stored bytes. With LF = 0 it becomes
block with this frame's tag, so the tail in the next FS frame is dropped and
counted in ``FRAG_DROP``. A key-dropped frame that matches no context takes
none.

A continuation dropped by the key check therefore ends its context, and a
later frame of the same port in the same FS frame never joins the stored
first fragment. The egress never sends an SDU built from parts of two SDUs,
whatever key index the later frame carries and whenever ``KEY_VALID`` is
written.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - first fragment (LF = 0) in frame ``n`` dropped by the key check
     - No context is taken. The drop sets the continuation flag for frame
       ``n+1``, as a lost delineation does. The continuation is checked on its
       own key index: if it is dropped too, it counts in ``KEY_DROP``, and if
       its key is valid (a key switch at the frame boundary, or a key marked
       valid in between), it matches no context and leaves with
       ``axis_tuser`` bit 20 set.
   * - continuation (LF = 1) in frame ``n+1`` dropped by the key check, context open or block with tag ``n``
     - The context becomes stale, and the FREE of an open context discards the
       stored first fragment. Nothing of the SDU leaves, and only the
       continuation is counted (``KEY_DROP``).
   * - middle fragment (LF = 0) in frame ``n+1`` dropped by the key check, context open or block with tag ``n``
     - The context becomes block with tag ``n+1``. The tail in frame ``n+2``
       is dropped and counted in ``FRAG_DROP``.
   * - key invalidated between the fragments (first fragment stored, context open)
     - A continuation with the retired key index is dropped and ends the
       context as in the two rows above. A continuation with the other key
       index, valid, is joined, and the first fragment's beats carry its old
       key index, because the stored fragment is not checked again.
   * - key marked valid between the fragments
     - The first fragment was dropped and set the continuation flag, so the
       tail leaves with ``axis_tuser`` bit 20 set.

The continuation flag for the next FS frame is set by a key drop with LF = 0
that matches no context. A key drop that matches a context sets no flag,
because the blocked or stale context covers its tail. As after any other
loss, the flag marks every unmatched frame of the next FS frame.

Admission and the received-word ring
------------------------------------

A filtered frame is admitted whole, at its header, or dropped whole. The
conditions are: room in the ring for every word that it spans, a free entry in
the descriptor queue, and for a first fragment a free reassembly context. A
frame that fails one is dropped and counted (``DROP_RING`` or ``DROP_DESC``).
A frame that fails both room checks counts in ``DROP_RING``. The ring holds
1024 words of 256 bits in four banks of two 256 x 128 macros, interleaved by
word address (bank = address bits 1:0). A word is written to the next ring
address when it holds a byte of an admitted frame, header bytes included. A
word is written at most once.

A descriptor is released to the egress only when the frame's last word is in
the ring. A frame that is cut short by ``dec_sof`` or by sync loss is dropped
and counted in ``DROP_CUT``, and its ring words are reclaimed at once, except a
first word that also holds an earlier frame. Sync loss acts after the word
that carries it, so a frame that starts in that word and runs on is cut.

The descriptor queue has 32 entries and keeps the superframe counters of at
most eight FS frames. A header of a ninth frame that finds them all in use is
dropped and counted in ``DROP_DESC``, which can happen only with short
frames.

A descriptor is written to the queue one cycle after its admission. The head
of the queue moves into one of two output slots whenever one is free, and the
egress takes the descriptors from the slots in order, so the queue and the
egress hold up to 34 descriptors.

After the last ring read of a SEND, STASH or JOIN, the egress frees every
ring word before the frame's last word. An egress read is registered and
reaches its bank one cycle later, in the cycle in which the word that was in
the admission stage is written. A read is refused, and tried again in the
next cycle, when that word may be written and its ring address is in the
read's bank, so a read and a write never share a bank. The refusal uses only
the admission checks that are known from registers. A word may be written
when it belongs to a running frame, or when it carries a header for which
all of the following hold:

- the header is a whole SDU, a first fragment that was given a free context
  and is at most 2048 bytes long, or a last fragment that matches a context,
- the ring has room for every word that its frame spans,
- the descriptor queue has a free entry, and holds the superframe counter of
  the header's FS frame or has room for it,
- the frame is not cut by a sync loss in the same word.

A header that is dropped for lack of ring or queue room therefore never
refuses a read. Nearly every word that may be written is written, and the
write address then moves to the next bank. There are two exceptions. A word
writes nothing when each of its headers that passes is a last fragment
dropped by the context rules (it matches a blocking context, more than one
context, or the open context of a first fragment cut in that word). A word
whose ``dec_sof`` cuts a running frame moves the write address back to the
first word of that frame. A read waits at most one cycle, plus one cycle for
each word of these two kinds that reaches the admission stage while it
waits. With whole SDUs alone it waits at most one cycle. A read and a write
of the same address cannot meet, because a word is read only after its
descriptor was released.

Reassembly contexts
-------------------

An SDU split across FS frames arrives as a first fragment (LF = 0) at the end
of frame ``n`` and a continuation, which is the first XGEM frame with the same
port-ID and PLI above 0 in frame ``n+1``. A frame with PLI 0 is skipped and
matches no context. The block has ``REASM_CONTEXTS`` contexts (12 in
this build), each with 2 KB of fragment store, and stores one fragment per
context. Each context is in one of five states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - entered by
   * - free
     - unused, can be allocated
     - egress, after a JOIN or a FREE
   * - open
     - holds a first fragment from frame ``n`` of port P and waits for P's continuation in frame ``n+1``
     - admission
   * - closing
     - the last fragment has been admitted and its JOIN queued; matches no header and cannot be allocated
     - admission
   * - block
     - P's continuation in frame ``n+1`` must be dropped and counted
     - admission
   * - stale
     - to be freed; its FREE descriptor is queued or waits for queue room
     - admission

Headers of one word are admitted in lane order. Each lane sees the matches,
allocations and queue entries of the lanes before it in the same cycle, so two
first fragments in one word never take the same context. The end of a frame
acts at admission, after its last header and before the first header of the
next frame, because the ``dec_sof`` mark travels down the pipeline with its
word.

A header of port P in frame ``m`` matches a context when the context is open or
blocking for port P with frame tag ``m-1`` (the tag is one bit, the frame parity,
because older tags never survive a frame boundary). Only the first header of P
in frame ``m`` can match, because the match moves the context out of that
state. Admission acts as follows.

.. list-table::
   :header-rows: 1

   * - header
     - context
     - action
   * - LF = 1
     - none matches
     - whole SDU, descriptor SEND
   * - LF = 0
     - none matches, a free context, PLI at most 2048
     - context becomes open (tag ``m``), descriptor STASH
   * - LF = 0
     - none matches, a free context, PLI over 2048
     - frame dropped, context becomes block (tag ``m``)
   * - LF = 0
     - none matches, no free context
     - frame dropped and counted, continuation flag set for frame ``m+1``
   * - LF = 0
     - none matches, a free context, no room in the ring or the descriptor queue
     - frame dropped, context becomes block (tag ``m``)
   * - LF = 1
     - open matches, admitted
     - context becomes closing, descriptor JOIN
   * - LF = 0
     - open matches
     - frame dropped (a middle fragment can not be stored), context becomes block (tag ``m``)
   * - any
     - open matches, not admitted (ring or descriptor space)
     - frame dropped, context becomes block (tag ``m``) for LF = 0, stale for LF = 1
   * - any
     - more than one matches
     - frame dropped and counted once in ``FRAG_DROP``, and each matched context becomes block (tag ``m``) for LF = 0, stale for LF = 1
   * - LF = 1
     - block matches
     - frame dropped, context becomes stale
   * - LF = 0
     - block matches
     - frame dropped, context becomes block (tag ``m``)

At the end of every FS frame (the next ``dec_sof``, processed or not), an open or
blocking context whose tag is the frame before the one that ended (it was not
continued) becomes stale. At sync loss every open or blocking context becomes
stale. A frame cut short after admission acts as a drop of the same header: an
open or closing context that it created becomes block (LF = 0) or stale
(LF = 1).

A stale context queues a FREE descriptor, one a cycle, whenever the descriptor
queue has room and admission pushes nothing in that cycle. The egress processes
descriptors in order, so a FREE passes every STASH of its context before it
frees it. The egress writes free after a JOIN or a FREE. Admission never writes
a closing or stale context and the egress never writes any other, so the two
writers never meet on one entry.

A port that software enables between a first fragment and its continuation
sees the tail leave as a whole SDU without the flag, because the first
fragment was filtered. Software should change a port's bit only while that
port carries no fragmented SDU.

The continuation flag covers tails whose first fragment was never seen. It is
set for frame ``m+1`` when, in frame ``m``, a first fragment was dropped for
lack of a context, a frame with LF = 0 that matched no context was dropped by
the key check (ECO revision), delineation was lost, or the frame was not
processed, and also when frame ``m`` is the first processed frame after sync
was gained, and for the frame after a sync loss. In frame ``m+1`` every frame
that matches no context leaves with ``axis_tuser`` bit 20 set, because the
block cannot tell which port's first fragment was missed.

Egress
------

The egress takes descriptors in order.

.. list-table::
   :header-rows: 1

   * - descriptor
     - egress action
   * - SEND
     - sends the frame's PLI bytes from the ring as one packet
   * - STASH
     - copies the fragment's bytes from the ring into its context's fragment store, sends nothing
   * - JOIN
     - sends the stored fragment, then the last fragment from the ring, as one packet, then frees the context
   * - FREE
     - frees the context

Each fragment starts on a new beat. Byte 0 of a fragment is ``axis_tdata[255:248]``
of its first beat, and ``axis_tkeep[31]`` is its byte. A beat that is not the
last of its fragment has every ``axis_tkeep`` bit set. The last beat of a
fragment has ``axis_tkeep`` set for its bytes, from bit 31 downwards, and the
remaining bytes are null (zero). ``axis_tlast`` marks the last beat of the
packet. The padding of an XGEM frame never leaves.

.. list-table:: ``axis_tuser``, valid on every beat for that beat's fragment
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - XGEM port-ID
   * - 17:16
     - key index
   * - 18
     - first beat of a fragment of a joined SDU
   * - 19
     - beat belongs to a joined SDU
   * - 20
     - continuation unknown: the frame matched no context in an FS frame that follows a loss
   * - 21
     - the fragment's XGEM header was corrected
   * - 22
     - last beat of a fragment of a joined SDU
   * - 23
     - the fragment's XGEM options field is not zero
   * - 74:24
     - superframe counter of the fragment's FS frame
   * - 92:75
     - intra-frame counter of the fragment's XGEM header

The superframe counter and intra-frame counter let the packet engine build
each fragment's initial counter block for decryption. A joined SDU carries two
sets of values, one per fragment.

The output slice holds four beats. A beat is read from the ring three cycles
before it can enter the slice (read request register, macro, read data
register), and ``axis_tready`` of those cycles is not known yet, so the egress
starts a beat only while fewer than four are held or on their way. With
``axis_tready`` high it sends four beats in five cycles. ``axis_tready``
drives only the slice's control.
``axis_tvalid`` stays high and the beat stable until the transfer. A stored
fragment is read from the fragment store at one beat in two cycles (two
128-bit entries per beat).

Registers
---------

The register map is in the interface description. Registers live in
``core_clk``. An APB access is carried to ``core_clk`` by a four-phase request
and acknowledge handshake. An access to a register other than ``PLOAM_DATA``
and ``BITMAP_CMD`` completes after at most four wait states, unless an access
cut by an APB reset is still being performed.

Resets
------

Each reset input is synchronized in its own domain by three flip-flops and
then used as a synchronous reset, so a pulse must last at least three cycles of
its clock. The logic works normally from the third rising edge after the one at
which the reset input is first sampled high, and takes its inputs on that
edge.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Every ``core_clk`` register returns to its reset value: frame sync to hunt, delineation stopped, contexts free, ring, descriptor queue, grant path and PLOAM queue empty, registers and counters cleared, ``gnt_valid`` and ``axis_tvalid`` low. Decoder words received during reset are discarded and not counted. The bitmap clear starts when reset ends. APB accesses are refused or performed as described below.
   * - ``apb_rst_n`` alone
     - The APB interface returns to idle, ``apb_pready`` and ``irq`` are low during reset, and no access is accepted. An access that was pending in ``core_clk`` may still be performed, its answer is discarded, and the next access waits until the core has finished it. The core logic and traffic are not affected.

The request of an access is raised at the rising edge of ``apb_clk`` at which
``apb_psel`` and ``apb_penable`` are first sampled high and reaches
``core_clk`` two ``core_clk`` edges later. An access whose request reaches
``core_clk`` after the logic has left reset is performed as usual. One whose
request is in ``core_clk`` when the core reset arrives, or arrives while the
logic is in reset, completes with ``apb_pslverr`` set and no effect, except in
the window below. The first access after a core reset follows the same rule,
so it is not refused once its request arrives after the logic has left reset.

Bridge rules that keep accesses exactly once: after an abort or its own reset
the APB side raises its next request only once its synchronized acknowledge is
low. The core side keeps a ready flag that its reset clears and that is set
again only once it has seen the request low. The APB side aborts a pending
access with ``apb_pslverr`` when the synchronized ready flag is low in a sample
taken after the request rose, so a core reset too short for ``apb_clk`` to see
still ends an access whose request it meets.

One window remains. A core reset that arrives after the core side has
acknowledged an access, but before the APB side has completed it (the last
four ``apb_clk`` cycles of the access at most), lets the access complete
without an error, and a write made by it is then undone by the reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
     - read against write
     - after reset
   * - port bitmap
     - fakeram7_256x256
     - 4
     - one copy per header lane, row ``port_id[15:8]``
     - cannot meet (a write waits for a cycle without lookups)
     - cleared by the block, 256 cycles
   * - received-word ring
     - fakeram_256x128
     - 8
     - 1024 words of 256 bits, four banks of two macros, bank = address bits 1:0
     - never meet: a read is refused when the bank can be written in its cycle
     - contents undefined, ring empty
   * - fragment store
     - fakeram_256x128
     - ``REASM_CONTEXTS``/2
     - 128 bits wide, two 2 KB contexts per macro
     - only the egress accesses it, one access a cycle
     - contents undefined, every context free
   * - grant queue
     - fakeram7_128x64
     - 1
     - 128 grants behind the staging buffer
     - the read goes first
     - contents undefined, queue empty
   * - PLOAM queue
     - fakeram7_128x64
     - 1
     - 21 messages of six entries
     - the write goes first
     - contents undefined, queue empty

Every macro is single-port, and a read returns the old word one cycle later.
The SRAM views are abstract fakeram models with a typical-only timing view,
so every timing, power and drop figure that rests on them is an estimate.

Size
----

The synthesized netlist of commit df03c82 holds 106,029 standard cells with
14,418 um2 of cell area, and 20 macros. Synthesis keeps hierarchical names
only on flops, clock gates and macros, so the table charges every other cell
to the unit whose flops, clock gates, macros or output ports it feeds, or to
the unit with most of them where it feeds several. The rows of the ring banks
and fragment-store macros therefore hold only the cells in front of the macro
pins. An inverter behind a flop is one whose input is a flop output. Scan
flops replace the flops after the floorplan, so there are no scan cells at
this point. The table is the output of ``make size-table`` on the database of
``make synth`` at that commit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - inverters behind flops
     - buffers
     - clock gates
     - cell area (um2)
     - macros
   * - ``u_frame_sync``
     - 5,128
     - 1,400
     - 731
     - 118
     - 5
     - 800
     - 0
   * - ``u_bwmap``
     - 14,278
     - 2,748
     - 392
     - 1,453
     - 39
     - 1,959
     - 1
   * - ``u_ploam``
     - 7,439
     - 2,247
     - 587
     - 566
     - 27
     - 1,162
     - 1
   * - ``u_delineate``
     - 13,451
     - 3,271
     - 2,204
     - 700
     - 5
     - 1,920
     - 0
   * - ``u_port_filter``
     - 8,998
     - 2,237
     - 2,100
     - 467
     - 24
     - 1,158
     - 4
   * - ``u_reassembly.u_context_table``
     - 5,280
     - 642
     - 116
     - 522
     - 12
     - 659
     - 0
   * - ``u_reassembly.u_desc_queue``
     - 19,134
     - 3,800
     - 1,940
     - 1,508
     - 42
     - 2,479
     - 0
   * - ``u_reassembly.g_ring_bank``
     - 342
     - 0
     - 261
     - 4
     - 0
     - 19
     - 8
   * - ``u_reassembly.g_frag``
     - 149
     - 0
     - 140
     - 0
     - 0
     - 7
     - 6
   * - ``u_reassembly``, the rest
     - 8,992
     - 1,868
     - 1,251
     - 513
     - 6
     - 1,223
     - 0
   * - ``u_egress``
     - 13,468
     - 3,357
     - 1,189
     - 1,282
     - 28
     - 1,861
     - 0
   * - ``u_regs``
     - 7,868
     - 1,424
     - 589
     - 758
     - 50
     - 1,001
     - 0
   * - reset synchronizers
     - 12
     - 6
     - 4
     - 0
     - 0
     - 2
     - 0
   * - top level and ports
     - 1,421
     - 0
     - 97
     - 184
     - 0
     - 162
     - 0
   * - driving nothing
     - 69
     - 0
     - 14
     - 18
     - 0
     - 6
     - 0
   * - total
     - 106,029
     - 23,000
     - 11,615
     - 8,093
     - 238
     - 14,418
     - 20

The planned size is about 50,000 cells, and the design exceeds it by about
a factor of two. Flops, the inverters behind them and synthesis buffers make up
42,708 cells (40%). The library's flops have a QN output only, which puts
11,615 inverters behind them, and the 8,093 buffers are removed before global
placement, which buffers the nets again. Most other cells load the flops: the
32-entry descriptor queue alone takes 19,134 cells with 3,800 flops, and the
grant and PLOAM staging buffers (32 and 24 entries of 64 bits) and the
register stages on the long ``core_clk`` paths add their own multiplexers.
The output select of the egress slice feeds the AXI-Stream ports directly,
so its cells are charged to the top level. The 69 cells that drive nothing
are left as synthesis wrote them.

Floorplan
---------

The core is a 2:1 rectangle sized at RTL freeze from 54% starting
utilization: the standard-cell area of the synthesized netlist plus the macro
area, over the core area. The RTL is frozen at commit 432f168, and the sizes
below are those of the frozen RTL. The floorplan script keeps that core
outline from then on, so that later RTL changes move no macro, pin or band;
the channels and bands inside it are still derived from the netlist and the
macro views.

.. list-table:: Sizes at RTL freeze (``make floorplan``)
   :header-rows: 1

   * - item
     - value
   * - standard-cell area after synthesis
     - 14,006.8 um2
   * - macro area (20 macros)
     - 31,557 um2
   * - core
     - 409.104 x 206.280 um
   * - die
     - 417.744 x 214.920 um
   * - west band
     - 81.65 um
   * - east band
     - 40.80 um
   * - channel in front of a bitmap macro, and between the pins of a macro pair
     - 13.824 um

The macros stand in two rows flush with the north and south core edges, so
the corridor between them is the core height less two macro heights (84 um
each), about 38 um. All macro pins are on one side edge (M4), so orientation
decides which way they face. From west to east the rows hold the two bitmap
macros of each row with their pins facing west into their channel, then the
ring banks (south) and fragment-store macros (north) in mirrored pairs whose
pins face a shared channel. The grant and PLOAM queues sit in the north-east
corner of the west band, pins west. Each channel is sized so that every
macro pin can leave it along the channel on M3, M5 and M7 at 60% of their
tracks.

The west band holds the input registers, frame sync, the eight checkers, the
crossbar, the BWmap parser and the register file, next to the decoder pins.
The east band holds the egress and its output slice, behind the egress pins,
which are spread over the middle 150 um of the east edge on M4 and M6. The
grant and APB pins are on the north edge, the APB ones in its west part, and
the scan inputs and outputs at the west and east ends of the south edge.
Spare-cell islands (eight gates and two scan flops each) sit beside each
lane's lookup logic and beside the register file.

The ECO revision keeps the outline, the pins, the macro placement and the
power grid of the frozen database. Its new cells are few: the key check of
each lane in the bit select logic beside the bitmap macros, with a 3-bit
drop count register, the key-drop bits that carry each lane's result to
reassembly (four flops in the filter and four at each of two reassembly
stages), and ``KEY_VALID``, the ``KEY_DROP`` counter with its event register
and its clock gate (whose reset copy is a flop too) beside the register file.
The new flops join the ``core_clk`` scan chains. They take free sites and spare cells next to that logic, and the placement of
every other cell is kept where legalization allows.

The power grid has M1 and M2 followpins, M5 and M6 straps over the standard
cells, a macro grid that reaches the macros' M4 pins through M5, M7 straps,
and M8 and M9 straps over the whole block. The M9 straps are the block's
supply pins. Signals route on M1 to M7.

Clocks, resets and test
-----------------------

``core_clk`` enters at the middle of the west edge. The flow builds its tree
itself. The register clock pins are grouped into regions by k-means on their
positions, from 8 by 6 seeds over the core (44 regions on the placement of
commit 3805b95), and each region has one tap buffer. Trunk buffers stand every
100 um along the corridor between the macro rows, at the height of the clock
pin, and each tap is fed by a rib buffer of its own beside the trunk buffer
from which it is reached first. Under a tap, each clock gate is copied once
for every leaf group of its registers (at most 28 within 45 um), and the copy
drives that group directly. The ungated registers get a buffer for each leaf
group. Every register therefore sits two stages below its tap. The port net,
the trunk and the ribs carry a rule of double width and double spacing on M6
and M7. Clock nets route on M4 to M7, and the tree is sized with the
resistance of M5. The tree uses SLVT BUFx24, and every ``core_clk`` gate
becomes the first of its own copies, all SLVT ICGx5, because slower cells made
the insertion delay, and the 5% OCV on it, much larger.

The taps near the pin see the clock about 200 ps before the east ones. Each
tap whose registers arrive on average 20 ps or more before those of the latest
tap gets delay buffers in front, one a round, chosen by the gap (BUFx6f SLVT
under 32 ps, BUFx4 SLVT above). After that, every leaf net whose registers
arrive more than 12 ps before the 85th percentile of all ``core_clk``
registers gets a buffer between its driver and its registers, in up to four
rounds (BUFx6f SLVT for a gap under 35 ps, BUFx4 SLVT above). Early leaves
are lifted in this way, while late ones are left as they are. A leaf net of
registers whose clock slew exceeds 50 ps at SS is split in two by position,
with a second buffer or gate copy of the same kind on the same parent net, in
rounds before and after the leaf balance. A tap net whose worst load slew
exceeds 70 ps is split in the same way, with a second tap on the same rib.

The tree builder of the flow builds only ``apb_clk``, a small tree in the
north-west corner, where the APB pins and the APB side of the register bridge
are placed. The macros' clock pins are taken off the net before the
``core_clk`` tree is built. Afterwards each macro gets its own BUFx6f SLVT
beside its clock pin, fed from the ungated tree net within 50 um whose arrival
clocks the macro closest to 50 ps before the register mean. That is the
fakeram hold time, so the macro inputs need no hold buffer chains. The choice
is measured and made again twice.

The tree treats the port registers as any other. After routing, the first
repair round puts a delay buffer (BUFx6f or BUFx4 SLVT) in front of the clock
pins of the registers that capture a failing setup path from an input port,
but only as far as their latest arrival stays within 45 ps of the register
mean and their own outputs keep 5 ps of setup slack.

Sign-off holds every register on a port path within 5% of its clock's period
from the mean at every corner. That is 50 ps for ``core_clk`` in ``func`` and
``capture``, and 500 ps for ``apb_clk`` and for ``core_clk`` in ``shift``.
The project's own clock-tree check (``make check-clock-tree``) holds the port
registers of both clocks to 30 ps at SS and FF. The offsets measured on the
routed database are in the README.

After the tree, each scan chain is put in a new order. Its flops are grouped by
the leaf net that clocks them, so that consecutive flops share the clock path
down to the leaf and the 5% OCV of the tree cancels on the shift path. The
groups are placed along the band in 50 um windows by their centre, and inside a
window in order of falling clock arrival, so that the shift path needs hold
buffers mainly at group boundaries.

Every crossing between the clocks goes through ``dtc_sync`` (request,
acknowledge, ready flag and interrupt) or is held data qualified by one of
those (address, write data and read data of the bridge).

Clock gates are explicit ``dtc_clock_gate`` instances of the kit's
``ICGx1_ASAP7_75t_R``. Their enable is forced high while the domain is in
reset, and their test enable is ``scan_en``. The forcing term comes from a flop
inside each gate that holds its own copy of the domain reset. The copy is
loaded from the second stage of the reset synchronizer, so it equals the reset
in every cycle and its path to the gate stays short. The tree stage copies a
gate for each leaf group of its registers, and every copy shares the gate's
enable and test enable. A gate is clocked ahead of the registers that it
drives, so its enable comes from registers through at most two simple gates
and covers every cycle in which those registers can load. The exact load condition is a hold mux
on their data.

Scan uses 16 chains of ``SDFHx1_ASAP7_75t_R`` flops, which have only an
inverted output, so every chain inverts. The flops are swapped in after the
floorplan and stitched by location after global placement. Chain 15 holds the
``apb_clk`` flops, and no chain mixes clocks or ends on a synchronizer's first
stage. In both test modes ``test_mode`` makes the reset synchronizers pass the
reset pins straight through, and the reset copies in the clock gates then
follow the pins one cycle late.

.. list-table:: Modes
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
     - held
     - 0
     - 1

Flops are RVT, and the clock tree and every clock gate are SLVT. Timing
repair may take LVT and SLVT cells, with SLVT at most 25% of all cells.
