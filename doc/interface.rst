Interface
=========

This describes what is seen at the ports and registers of ``dtc``. Frame
formats, grant timing and the reassembly rules are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``core_clk`` domain, active low
   * - ``dec_valid``
     - in
     - 1
     - ``core_clk``
     - ``dec_data`` holds a word
   * - ``dec_sof``
     - in
     - 1
     - ``core_clk``
     - the word is the first of an FS frame
   * - ``dec_data``
     - in
     - 256
     - ``core_clk``
     - frame word, byte 0 in bits 255:248
   * - ``gnt_valid``
     - out
     - 1
     - ``core_clk``
     - a grant is offered
   * - ``gnt_ready``
     - in
     - 1
     - ``core_clk``
     - the burst controller takes the grant
   * - ``gnt_data``
     - out
     - 64
     - ``core_clk``
     - grant word
   * - ``axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream beat valid
   * - ``axis_tready``
     - in
     - 1
     - ``core_clk``
     - the packet engine takes the beat
   * - ``axis_tdata``
     - out
     - 256
     - ``core_clk``
     - beat data, byte 0 in bits 255:248
   * - ``axis_tkeep``
     - out
     - 32
     - ``core_clk``
     - bit ``31-i`` marks byte ``i`` as data
   * - ``axis_tlast``
     - out
     - 1
     - ``core_clk``
     - last beat of a packet
   * - ``axis_tuser``
     - out
     - 93
     - ``core_clk``
     - per-beat fragment information
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``apb_clk`` domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - the access completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - the access failed, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``apb_clk``
     - follows ``IRQ_STATUS & IRQ_ENABLE`` (high while it is not zero) within three ``apb_clk`` cycles
   * - ``scan_en``
     - in
     - 1
     - static in functional mode
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - high in both test modes; the reset synchronizers pass the reset inputs straight through
   * - ``scan_in``
     - in
     - 16
     - scan shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan shift
     - chain outputs

The APB interface follows AMBA APB with wait states. An access completes in
the cycle in which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are high.
Addresses are byte addresses of 32-bit registers. An access to an address that
is not in the map, not word aligned, or a write to a read-only register other
than a counter completes with ``apb_pslverr`` and has no effect.

Registers
---------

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
     - 0x0D7C0001, ECO revision 0x0D7C0002
     - block identifier, revision in bits 7:0
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``: frame sync runs; when 0 the sync state is held in hunt
   * - 0x008
     - ``ONU_ID``
     - RW
     - 0x0
     - bits 9:0, the ONU-ID for PLOAM messages
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x4
     - bits 1:0 sync state (0 hunt, 1 pre-sync, 2 sync), bit 2 bitmap clear in progress
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0x0
     - bit 0 sync gained, 1 sync lost, 2 PLOAM message queued, 3 grant dropped, 4 PLOAM message dropped, 5 XGEM frame dropped (``DROP_RING``, ``DROP_DESC`` or ``DROP_CUT``)
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - bits 5:0, one per ``IRQ_STATUS`` bit
   * - 0x018
     - ``SFC``
     - RO
     - 0x0
     - local superframe counter, bits 31:0
   * - 0x040 + 4i
     - ``ALLOC_ID`` i (0 to 15)
     - RW
     - 0x0
     - bits 13:0 Alloc-ID, bit 31 valid
   * - 0x080
     - ``PLOAM_COUNT``
     - RO
     - 0x0
     - bits 4:0, whole messages waiting
   * - 0x084
     - ``PLOAM_DATA``
     - RO, pops
     - 
     - next 32 bits of the oldest message
   * - 0x0A0 + 4k
     - ``BITMAP_DATA`` k (0 to 7)
     - RW
     - 0x0
     - bits 31:0 are bitmap bits ``32k+31`` to ``32k`` of the row (bitmap bit ``b`` enables port-ID ``row*256 + b``)
   * - 0x0C0
     - ``BITMAP_CMD``
     - RW
     - 0x0
     - bits 7:0 row, bit 8 writes the row from ``BITMAP_DATA``, bit 9 reads the row into ``BITMAP_DATA`` (with both set, the write is made); bits 8 and 9 read as 0
   * - 0x0C4
     - ``KEY_VALID`` (ECO revision)
     - RW
     - 0x6
     - bit 1 key index 1 valid, bit 2 key index 2 valid
   * - 0x100 + 4c
     - counters
     - RO, write clears
     - 0x0
     - 32-bit event counters, listed below

Bits that the table does not name read as 0, and writes to them are ignored.
A counter counts every event, up to four in one cycle, and wraps at 2^32.
A write of any value clears it. The frozen revision has no register at 0x0C4
or 0x154, and an access to either completes there with ``apb_pslverr``.
A core reset returns ``KEY_VALID`` to 0x6 and clears ``KEY_DROP``, and an APB
reset alone leaves both unchanged.

.. list-table:: Counters
   :header-rows: 1

   * - offset
     - name
     - counts
   * - 0x100
     - ``SFC_CORRECTED``
     - SFC structures corrected, in any sync state while ``CTRL.ENABLE`` is set
   * - 0x104
     - ``SFC_BAD``
     - SFC structures uncorrectable, or not equal to the local counter plus one in pre-sync or sync, while ``CTRL.ENABLE`` is set
   * - 0x108
     - ``HDR_CORRECTED``
     - FS headers corrected, of frames whose SFC structure was accepted with the state sync after it
   * - 0x10C
     - ``HDR_BAD``
     - FS headers uncorrectable, of frames whose SFC structure was accepted with the state sync after it
   * - 0x110
     - ``SYNC_LOSS``
     - transitions from sync to hunt
   * - 0x114
     - ``FRAME_DROP``
     - FS frames not processed while the state before their SFC structure was pre-sync or sync
   * - 0x118
     - ``ALLOC_CORRECTED``
     - allocation structures corrected
   * - 0x11C
     - ``ALLOC_BAD``
     - allocation structures uncorrectable
   * - 0x120
     - ``GRANTS``
     - grants transferred on the link
   * - 0x124
     - ``GRANT_DROP``
     - grants dropped because the grant path was full
   * - 0x128
     - ``PLOAM_KEPT``
     - PLOAM messages queued
   * - 0x12C
     - ``PLOAM_DROP``
     - kept PLOAM messages dropped for lack of room
   * - 0x130
     - ``XGEM_CORRECTED``
     - XGEM headers corrected
   * - 0x134
     - ``XGEM_BAD``
     - XGEM headers uncorrectable
   * - 0x138
     - ``FILTERED``
     - XGEM frames dropped by the port filter (idle frames excluded)
   * - 0x13C
     - ``DROP_RING``
     - XGEM frames dropped for lack of ring room
   * - 0x140
     - ``DROP_DESC``
     - XGEM frames dropped for lack of a descriptor entry
   * - 0x144
     - ``DROP_CUT``
     - admitted XGEM frames cut short by ``dec_sof`` or sync loss
   * - 0x148
     - ``FRAG_DROP``
     - fragments dropped by the reassembly rules (no context, too long, middle fragment, blocked continuation); a fragment dropped for lack of room counts in ``DROP_RING`` or ``DROP_DESC`` alone
   * - 0x14C
     - ``PACKETS``
     - packets sent on the stream (``axis_tlast`` transfers)
   * - 0x150
     - ``JOINED``
     - joined SDUs sent
   * - 0x154
     - ``KEY_DROP`` (ECO revision)
     - XGEM frames dropped by the key check (port bit set, key index 1 or 2 not marked in ``KEY_VALID``), which count here alone and never in ``FRAG_DROP``, ``DROP_RING`` or ``DROP_DESC``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bitmap write and a lookup
     - they never share a cycle: the write waits for a cycle with no lookup in any lane
   * - ``BITMAP_CMD`` access and the clear after reset
     - every access to ``BITMAP_CMD`` waits (``apb_pready`` low) until the clear ends
   * - ring write and egress read of one bank
     - the write goes first; a read is refused when the word in admission may be written to its bank, and is made in the next cycle unless a fragment dropped by the context rules or a cut frame delays it further (condition and bound in the specification, under Admission and the received-word ring)
   * - ring read and write of one address
     - cannot happen, because a word is read only after its frame's descriptor is released
   * - grant staging push and pop in one cycle
     - both happen; a grant can pass through an empty staging buffer in the cycle it arrives
   * - grant queue macro read and write in one cycle
     - the read goes first
   * - PLOAM queue write and a software read of ``PLOAM_DATA``
     - the write goes first, and the APB access waits
   * - ``IRQ_STATUS`` write-one-to-clear and a new event of that bit
     - the event wins and the bit stays set
   * - counter clear and an event in the same cycle
     - the counter becomes the number of events of that cycle
   * - counter read while it counts
     - returns the value at one cycle during the access; the order is free
   * - ``ALLOC_ID`` write during a BWmap
     - structures compared in or after the cycle of the write see the new value; which structure of a running BWmap is first to see it is free
   * - ``ONU_ID`` write during a PLOAM message
     - the value at the message's first entry decides
   * - ``KEY_VALID`` write and frames in the pipeline
     - frames checked in the cycle after the write and later see the new value, and frames checked before are not checked again; which frame is the first to see the new value is free, and either way a continuation dropped by the check ends its context, so no SDU leaves built from parts of two SDUs
   * - key drops in two or more lanes in one cycle
     - each is counted, so ``KEY_DROP`` grows by the number of lanes that dropped
   * - port filter and key check on one frame
     - the port bit decides first; a frame whose port bit is clear counts in ``FILTERED`` alone
   * - key drop and a reassembly context of the same port
     - a key-dropped frame that matches its port's open or blocking context ends that context as any dropped frame does, and one that matches none takes none (rules in the specification, section Key check)
   * - ``CTRL.ENABLE`` cleared during a frame
     - acts as a sync loss in that cycle (counted in ``SYNC_LOSS`` when the state was sync); open frames are cut
