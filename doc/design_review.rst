Design review
=============

The plan was reviewed against the requirements before design work started,
and a second reading of the plan raised six more cases (S1 to S6). The
register stages added to the long ``core_clk`` paths after the second
sign-off pass were reviewed in the same way against the specification and the
RTL, which raised P1 and P2. A reading of every register behind a clock gate
against the reset rules raised G1. Each row gives the failing case, its severity,
the fix or the reason for none, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=grants`` and so on).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four own allocation structures in one BWmap word give grants at 7, 10, 11 and 12 cycles with a single-port queue behind a 7-cycle first grant. Sixteen in four words put the last at 19.
     - serious
     - First grant in 6 cycles. The bounded figure is the latency of a grant that finds none waiting, a grant behind k waiting grants leaves k cycles later, and the worst queued latency is reported beside it.
     - ``test=grants`` (1, 4, 5 and 16 structures, exact rule per grant)
   * - R2
     - Two kept PLOAM messages back to back arrive as 12 entries in 3 cycles, and the single-port queue loses the second one with 120 entries free.
     - serious
     - A 24-entry flop staging buffer accepts five back-to-back kept messages. The sixth is dropped whole and counted.
     - ``test=ploam``
   * - R3
     - The first bitmap write after a core reset is overwritten by the 256-row clear and still reports success.
     - minor
     - A bitmap command waits until the clear ends.
     - ``test=core_reset``
   * - R4
     - A fragmented SDU spans a key switch, and one merged packet can carry only one key index.
     - minor
     - ``axis_tuser`` is per beat, each fragment starts on a new beat with its own key index, and no bytes are merged.
     - ``test=reassembly``
   * - R5
     - A first fragment's continuation is dropped, the context stays open, and a later whole SDU of that port is joined to the stale fragment. A first fragment that cannot be stored lets its continuation leave as a whole SDU.
     - serious
     - Contexts have free, open, closing, block and stale states. Lost or dropped continuations and sync loss move a context to block or stale, and a stale context is freed by a FREE descriptor in order.
     - Murphi models (``make model``), ``test=reassembly``
   * - R6
     - A frame admitted in word 10 with PLI 1,000 is cut by ``dec_sof`` at word 20, and nothing closes its descriptor.
     - serious
     - Store-and-forward: a descriptor is released only when the frame's last word is in the ring. A cut frame is dropped and counted.
     - ``test=cut``
   * - R7
     - A gated context entry sees no clock edge during reset and keeps its valid bit. The output slice holds ``axis_tvalid`` through a reset with TREADY low.
     - serious
     - Every clock gate is forced open while its domain is in reset.
     - ``test=core_reset``, four-state reset simulation
   * - R8
     - A core reset of a few cycles during an APB write makes every later read return the previous access's data.
     - serious
     - After an abort the APB side waits for its acknowledge to fall. After its reset the core side takes a request only after seeing it low.
     - ``test=apb_reset``
   * - R9
     - The kit's fakeram model ORs a write into the old word, so ring wrap, context reuse, bitmap clear and port disable simulate wrongly. ``fakeram7_128x64`` has no model.
     - minor
     - Own models in which a write overwrites, named under ``[[macro]]``.
     - ``test=filter``, ``test=reassembly``, ``test=backpressure``
   * - R10
     - The north row as first drawn adds up to 433 um against a 400 um core.
     - minor
     - GQ and PQ sit in the west band, the bands shrink to 80 and 40 um, and extra fragment macros extend the south row.
     - floorplan script and the floorplan check
   * - R11
     - ``axis_tready`` with 650 ps of input delay drives about 600 enables.
     - minor
     - ``axis_tready`` drives only the control of the output slice. The slice holds four beats, because a ring read is made three cycles before its beat can enter the slice (read request register, macro, read data register), and with ``axis_tready`` high the egress sends four beats in five cycles.
     - placed timing on the ``axis_tready`` paths
   * - R12
     - 315 egress pins in the 32 um corridor span need 30 um at two M4 tracks a pin.
     - minor
     - Egress pins are spread over the middle 150 um of the east edge on M4 and M6.
     - floorplan check of pin sides
   * - S1
     - Sixteen own structures in four words reach compaction at four a cycle. The single-port grant queue takes one a cycle, so at least five grants are lost with the queue almost empty.
     - serious
     - A 32-entry flop staging buffer takes four grants a cycle ahead of the macro, which is used only once staging is 28 entries full. A macro read has priority over a write.
     - ``test=grants``
   * - S2
     - A core reset of 5 ns during an APB read is missed by ``apb_clk``. The core side then waits for the request to fall and the APB side for an acknowledge, so ``apb_pready`` stays low.
     - serious
     - The core side has a ready flag, cleared by its reset and set after it sees the request low. The APB side aborts with ``apb_pslverr`` when the synchronized flag is low.
     - ``test=apb_reset`` (3 and 5 cycle core resets)
   * - S3
     - Two frames of one port and key at different positions need different AES counter blocks but leave with equal ``axis_tuser``. The packet engine cannot rebuild the superframe counter or the position.
     - serious
     - ``axis_tuser`` is widened to 93 bits and carries the superframe counter and intra-frame counter of each fragment.
     - ``test=workload``, ``test=reassembly`` (tuser checked per beat)
   * - S4
     - The first fragment of an SDU is lost with delineation in frame n, or was sent before sync was gained. The tail in frame n+1 matches no context and leaves as a whole SDU.
     - serious
     - A continuation flag is set for the next frame after any such loss, and every unmatched frame in it leaves with ``axis_tuser`` bit 20 set. The block cannot tell which port lost its first fragment, so some whole SDUs are flagged too.
     - ``test=reassembly``
   * - S5
     - The egress frees a discard context before the continuation that it must block arrives, and the continuation leaves whole.
     - serious
     - Discard is split into block, which lasts until the continuation or the end of the next frame, and stale, which the egress frees through an in-order FREE descriptor.
     - Murphi models, ``test=reassembly``
   * - S6
     - A last fragment is admitted but not yet joined, and the next frame of that port or a first fragment of another port finds the context open or free.
     - serious
     - A closing state that matches no header and cannot be allocated. Only the egress's join frees it.
     - Murphi models, ``test=reassembly``
   * - P1
     - One FS frame at one word a cycle with ``axis_tready`` high: a SEND of 1,500 bytes, then 4,000 frames of 8 bytes, two headers a word. The descriptor queue is full after about 16 words, every later header is dropped, and the ring write address stays on one word. Each word still carries a header that may want admission, so the egress read of that bank is refused in every cycle until the burst ends. No beat leaves for 1,966 cycles and 33 of the 4,000 small frames leave.
     - serious
     - A read is refused only for a running frame or for a header that also passes the ring, queue and superframe-counter room checks and is not cut, all known from registers. A header dropped for room leaves the bank free, and with whole SDUs a refused read is made in the next cycle.
     - ``test=small_burst`` (also with the ring and queue filled while ``axis_tready`` is low)
   * - P2
     - The specification refused a read for a header that "can be admitted", and the interface said that the read is made in a later cycle. The RTL also refused it for headers sure to be dropped for lack of room, and neither document bounded the wait.
     - minor
     - The specification gives the exact refusal condition and its bound: one cycle, plus one for each word that may be written but writes nothing (a last fragment dropped by the context rules) or whose frame start cuts a running frame. The interface refers to it.
     - ``test=small_burst``, whose limit comes from that bound
   * - G1
     - With ``test_mode`` set the reset copy in a clock gate follows the pin one cycle late, so every gate is open on the first edge after a core or APB reset. A register behind a gate without a hold term loads there. After a write of 0x1A5 to ``ONU_ID`` and a three-cycle core reset, ``ONU_ID`` reads 0x1A5, all eight ``BITMAP_DATA`` words read 0x1A5 and a later row command stores them, ``BITMAP_CMD`` reads 0xA5, ``SFC`` holds the counter of a word on the decoder pins during the reset, and after an APB reset ``apb_prdata`` shows the last read word. The BWmap staging read select did the same and put the grants one entry ahead.
     - serious
     - Each of these registers loads only under its gate's enable, as the read select does. The other gated registers either load their reset value on that edge, are reloaded before use, or are data words qualified by a reset valid bit.
     - ``test=core_reset``, which failed on the RTL before the fix at ``ONU_ID``, the ``BITMAP_DATA`` words, ``BITMAP_CMD``, ``SFC``, the stored row and the PLOAM filter. The interface gives ``apb_prdata`` no value outside an access, so no bench check covers that register.
