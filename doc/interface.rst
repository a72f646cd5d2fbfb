Interface
=========

Balustrade-GQR takes device messages on two ingress ports, finds each message's guest queue through a stream-table
(ST) cache and a context-descriptor (CD) cache, and writes the message into that queue in memory through an AXI4 write
master. Descriptors that are not cached are fetched over the fill port. Software programs the block through a
register port on its own clock. This chapter gives what is seen at the ports and registers, fully enough to verify
the block from outside.

The chapter describes release 3.0. It has the ports, registers and behaviour of release 2.1 and runs ``clk`` at
1.1 GHz, where releases 1.0 to 2.1 run it at 1.0 GHz. Every figure that this chapter gives in cycles holds for both
clocks. Release 2.0 differs from releases 2.1 and 3.0 in three points. It drives ``axi_awprot`` at 3'b000 on every
write, it has no SECURE bit (``CTRL[1]`` reads 0 and is ignored on write, and a write to ``CTRL`` is never answered
with ``reg_err``), and its ``ID`` reads 0x47515201.

All core-side ports are sampled and driven on the rising edge of ``clk``. The register port is on ``reg_clk``. Every
valid/ready pair follows the usual rule: a transfer happens in a cycle where both are high, and a source that has
raised valid keeps it and its payload unchanged until the transfer. The timing budget of every port is given in
picoseconds in the Integration chapter, section "Ports and budgets", and is the same at both clocks.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1 GHz in functional mode (1.0 GHz in releases 1.0 to 2.1).
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the port. Resets the core and every core-clock interface.
   * - ``reg_clk``
     - in
     - Register-port clock, 200 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-side reset, active low, asynchronous at the port.

Each reset passes a two-flop synchronizer of its own clock and then acts synchronously. A reset takes effect within
three cycles of its clock after the port falls, and ends two to three cycles after the port rises. Each reset port
must be held low for at least three cycles of its clock, at power-up and at every later reset.

``rst_n`` alone resets the core: the pipeline, the wait lists, the fetch slots, the staging buffer, the error log,
the counters and every core register. After it ends, the core clears the three caches and the queue state of all 64
queues (every queue disabled, every field zero), which takes at most 200 cycles. ``rst_n`` is also the reset of
every core-clock interface, so the command fetcher, the root complex, the fill responder and the AXI slave are reset
with the core. Transfers in flight at the reset are abandoned on both sides, and nothing issued before the reset is
answered after it. The register side keeps running. A register access that is in progress when the core is reset
is not lost: it is carried out on the core's reset state once the core has been initialized, and then acknowledged.
The exception is an access that the core has already finished when ``rst_n`` falls and that ``reg_ack`` has not yet
answered. It is acknowledged with its answer from before the reset, and a write of that kind is then cleared by the
reset (up to about 20 core cycles after the core's acknowledge). Software must therefore write again, after the
initialization, any register that it wrote while a core reset could fall.

``reg_rst_n`` alone resets the register side and leaves the core running. ``reg_ack`` falls. A core access that was
in progress finishes in the core, but its acknowledge is discarded. After the reset the register side takes no new
request until the core shows that no access is in progress, so the acknowledge of an access from before the reset
is never taken for a new one. A request raised in the first cycle after the reset ends therefore waits until that
older access has finished.

No port accepts a transfer while the logic behind it is in reset. From the cycle in which ``rst_n`` takes effect
until the initialization after it ends, ``cmd_ready``, ``prq_ready``, ``fill_rsp_ready`` and ``axi_bready`` are low
and ``fill_req_valid``, ``axi_awvalid`` and ``axi_wvalid`` are low. From the cycle in which ``reg_rst_n`` takes
effect until the reset ends, ``reg_ack`` is low.

Ingress
-------

Two ports of the same form, west edge. ``cmd_*`` carries commands from the command-queue fetcher and ``prq_*``
page-request messages from the root complex. Each message is 128 bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cmd_valid``, ``prq_valid``
     - in
     - 1
     - A message is offered.
   * - ``cmd_ready``, ``prq_ready``
     - out
     - 1
     - The port accepts the message in this cycle.
   * - ``cmd_data``, ``prq_data``
     - in
     - 128
     - The message.

.. list-table:: Message fields
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Stream ID (SID)
   * - 35:16
     - Substream ID (SSID)
   * - 127:36
     - Payload, not interpreted

The whole message, ID fields included, is what the block writes into the queue. Each port has a two-entry skid
buffer, and an arbiter takes one message a cycle from the two buffers, alternating when both hold a message. While
descriptors hit, the two ports together accept one message every cycle, and a port whose partner is idle accepts
one every cycle.

A port's ready is low while the core is in reset or initializing, while ``CTRL.ENABLE`` is 0, while an invalidation
or a memory test is in progress, and while the staging buffer has no slot for the message and for every message
already accepted ahead of it. The staging buffer holds 128 messages, counting those that wait on a fetch.

Fill port
---------

The fill port, north edge, fetches descriptors from memory, one 32-byte line per request.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fill_req_valid``
     - out
     - 1
     - A fetch is requested.
   * - ``fill_req_ready``
     - in
     - 1
     - The responder takes the request.
   * - ``fill_req_addr``
     - out
     - 47:5
     - Line address: bits 47:5 of the byte address.
   * - ``fill_req_id``
     - out
     - 5
     - Fetch slot, 0 to ``MISS_ENTRIES`` - 1.
   * - ``fill_rsp_valid``
     - in
     - 1
     - A response is offered.
   * - ``fill_rsp_ready``
     - out
     - 1
     - The block takes the response.
   * - ``fill_rsp_id``
     - in
     - 5
     - The fetch slot of the request answered.
   * - ``fill_rsp_data``
     - in
     - 256
     - The line, byte 0 in bits 7:0.
   * - ``fill_rsp_err``
     - in
     - 1
     - The fetch failed; the data is ignored.

Every request gets exactly one response, with the request's ``fill_req_id``. Responses may come in any order and
after any delay, but not in the cycle in which the request is taken. A fetch slot is not reused until its response
has been taken, so at most ``MISS_ENTRIES`` requests are outstanding. ``MISS_ENTRIES`` is 8 in this design.
``fill_rsp_ready`` may be low for some cycles while the block makes room for the fill in its pipeline. It is low in
at least the cycle after each response that is taken.

A request is outstanding from the cycle after its ``fill_req_valid`` and ``fill_req_ready`` handshake until its
response is taken. A response is judged in the cycle in which it is taken (``fill_rsp_valid`` and ``fill_rsp_ready``
both high). It is unexpected when its ``fill_rsp_id`` is ``MISS_ENTRIES`` or more, or names a fetch slot that has no
request outstanding in that cycle. Such a response is outside the protocol. The block discards it in the cycle after
it is taken: no fetch slot, cache entry, waiting message, queue state or AXI write changes because of it, and its
``fill_rsp_err`` and data are not read. ``fill_rsp_ready`` is low in that one cycle, as after every response, and
high again in the next unless a core reset or a memory test has begun. The port so takes unexpected responses at its
full rate of one every two cycles and never waits for the pipeline because of them, but an expected response
offered in the cycle after an unexpected one waits one cycle. It is logged with cause 8 and its id, and counted in ``ERR_COUNT``. A response whose id names a slot with a request outstanding is used
as that slot's response, whatever request it answers; "Requests that meet" gives the cases.

``fill_rsp_ready`` is low while the block initializes after a core reset, from the start of a memory test until
the initialization after it ends, and while a used response waits for the pipeline. A response offered meanwhile,
expected or not, waits until it is taken.

Descriptors
-----------

Descriptors are little-endian in memory. A lookup can need three fetches in turn.

1. The ST entry of stream SID, 16 bytes at ``ST_BASE + SID * 16``.
2. The stage-2 entry that translates the CD's address. The CD's guest-physical address is
   ``IPA = CDPTR * 16 + SSID * 16``, taken modulo 2\ :sup:`48`. Its stage-2 entry is 8 bytes at
   ``S2BASE * 4096 + IPA[47:12] * 8``, modulo 2\ :sup:`48`.
3. The CD, 16 bytes at the physical address ``{PPN, IPA[11:0]}``.

A descriptor is taken from the fetched line at the offset given by the low five bits of its byte address.

.. list-table:: ST entry (16 bytes)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - V
     - The entry is valid.
   * - 31:16
     - VMID
     - The guest of the stream.
   * - 83:48
     - S2BASE
     - Bits 47:12 of the physical address of the guest's stage-2 table.
   * - 127:84
     - CDPTR
     - Bits 47:4 of the guest-physical address of the stream's CD table.

.. list-table:: Stage-2 entry (8 bytes)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - V
     - The entry is valid.
   * - 47:12
     - PPN
     - Bits 47:12 of the physical address of the page.

.. list-table:: CD (16 bytes)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - V
     - The descriptor is valid.
   * - 13:8
     - QUEUE
     - The guest queue of the substream, 0 to 63.
   * - 31:16
     - ASID
     - Kept with the descriptor, not used by the block.
   * - 111:76
     - S1BASE
     - Bits 47:12 of the stage-1 table base, kept with the descriptor, not used by the block.

Bits not listed are ignored. The caches hold only valid descriptors. The ST cache is keyed by SID, the CD cache by
SID and SSID, and the stage-2 cache by VMID and ``IPA[47:12]``. A fetch for a descriptor that a fetch slot is
already fetching is merged with it. A descriptor fetched for a message is used by that message and by those merged
with it even if the cache has evicted it by the time they re-enter the pipeline.

Queue writes
------------

A message whose descriptors are valid is written into queue ``QUEUE`` of its CD as one AXI4 write of 16 bytes.

.. list-table:: Write fields
   :header-rows: 1

   * - Field
     - Value
   * - ``axi_awaddr``
     - ``QBASE * 64 + (WIDX mod 2^LOG2SIZE) * 16``
   * - ``axi_awid``
     - The queue number
   * - ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - 0, 4 (16 bytes), INCR
   * - ``axi_awlock``, ``axi_awcache``, ``axi_awprot``, ``axi_awqos``
     - As table "Write address attributes"
   * - ``axi_wdata``
     - The message in bits 127:0 when ``axi_awaddr[4]`` is 0, in bits 255:128 when it is 1; the other half is zero
   * - ``axi_wstrb``
     - ``32'h0000FFFF`` or ``32'hFFFF0000`` to match
   * - ``axi_wlast``
     - 1

.. list-table:: Write address attributes
   :header-rows: 1

   * - Signal
     - Value
     - Meaning
   * - ``axi_awprot[0]``
     - 0
     - Unprivileged access
   * - ``axi_awprot[1]``
     - 1 after a core reset, 0 while ``CTRL.SECURE`` is 1
     - 1 for a Non-secure access, 0 for a Secure access
   * - ``axi_awprot[2]``
     - 0
     - Data access
   * - ``axi_awcache``
     - 4'b0011
     - Normal Non-cacheable Bufferable
   * - ``axi_awqos``
     - 0
     - Not part of a QoS scheme
   * - ``axi_awlock``
     - 0
     - Normal access

``axi_awprot`` is therefore 3'b010 after a core reset and 3'b000 while ``CTRL.SECURE`` is 1. The guest queues
normally lie in Non-secure memory, and the system's interconnect treats an access with ``AxPROT[1]`` = 0 as Secure.
SECURE changes only while no write can be in flight (see Registers), so every write address beat carries the value
that SECURE held when its message was accepted, and ``axi_awprot`` never changes while ``axi_awvalid`` is high and
waits for ``axi_awready``. During a core reset ``axi_awprot`` becomes 3'b010 one cycle after the reset takes effect.

``WIDX`` is the queue's write index, which counts the writes issued to the queue; it advances by one with each
write. Write data beats go in the order of their addresses, and a beat is never offered before its address. Each
write gets one response on ``axi_bid``, and responses of one queue return in order because they share an ID. The
queue's producer index ``QPROD`` advances by one with each response of that queue, so software sees only entries
whose writes have completed. A response with ``axi_bresp`` other than OKAY still advances ``QPROD`` and is logged
(cause 7). ``axi_bready`` is high while the core is out of reset and initialized, and low from the start of a memory
test until the initialization after it ends.

A message accepted without contention, whose descriptors hit, presents its write address (``axi_awvalid`` high)
within 12 cycles of the cycle in which it was accepted. Back-pressure on ``axi_awready`` or ``axi_wready`` stalls
the whole hit pipeline and, soon after, ingress. No message is lost or reordered by it.

AXI write master ports, east edge: ``axi_awvalid``, ``axi_awready``, ``axi_awid[5:0]``, ``axi_awaddr[47:0]``,
``axi_awlen[7:0]``, ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awlock``, ``axi_awcache[3:0]``,
``axi_awprot[2:0]``, ``axi_awqos[3:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[255:0]``, ``axi_wstrb[31:0]``,
``axi_wlast``, ``axi_bvalid``, ``axi_bready``, ``axi_bid[5:0]``, ``axi_bresp[1:0]``. They follow the AXI4
specification, section "Write transactions", with the values above.

Order
-----

Messages that go to one queue are written in the order in which the ingress arbiter takes them, so messages from
one port to one queue keep their acceptance order. Between the two ports the order of two messages for one queue is
free, since the skid buffers and the arbiter decide it.

A message whose descriptors are cached (a hit) passes messages of other guests that wait on a fetch. Messages of the
guest (VMID) of a waiting message wait behind it and are written after it. While the ST entry of a waiting message
is not yet known its guest is not known, so every later message waits until that ST entry has returned, whatever
its own descriptors. From then on only the later messages of its guest stay behind it, and a later message of
another guest may be written before it. Only the staging buffer limits how many messages wait.

Drops
-----

A message that cannot be written is dropped. It produces no write and frees its staging slot.

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
     - Logged
     - Counted in
   * - ST entry not valid
     - 1
     - yes
     - ``DROP_COUNT``
   * - CD not valid
     - 2
     - yes
     - ``DROP_COUNT``
   * - Stage-2 entry not valid
     - 3
     - yes
     - ``DROP_COUNT``
   * - A fill for the message's descriptors returned an error
     - 4
     - yes
     - ``DROP_COUNT``
   * - The CD names a queue whose VMID is not the stream's
     - 5
     - yes
     - ``DROP_COUNT``
   * - The queue is disabled
     - 6
     - yes
     - ``DROP_COUNT``
   * - The queue is full
     - none
     - no
     - ``DROP_COUNT`` and the queue's ``QSTAT.DROPS``, and ``QSTAT.OVERFLOW`` is set

Cause 7 is a write response error and cause 8 an unexpected fill response (see Fill port). Both are logged but are
no drop. The queue checks are made in the order disabled,
VMID, full. A queue is full when ``(WIDX - QCONS) mod 2^16`` is at least 2\ :sup:`LOG2SIZE`. An invalid or failed
descriptor is not cached, so every later message that needs it fetches it again.

Register port
-------------

South edge, on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 11:2
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high.
   * - ``reg_err``
     - out
     - 1
     - The access was refused, valid while ``reg_ack`` is high.

The handshake has four phases. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds them. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``. The requester then drops
``reg_req``, the block drops ``reg_ack``, and only then may the next request start. An access takes a few core
cycles plus the synchronizer delays in each direction, and an access that must wait for the pipeline or an
invalidation takes longer.

.. list-table:: Accesses answered with ``reg_err``
   :header-rows: 1

   * - Access
     - Effect
   * - A read of an unmapped address
     - Returns zero.
   * - A write to an unmapped address
     - None.
   * - A write to ``MBIST`` with bit 0 set while a memory test cannot start
     - No test starts (see Registers).
   * - A write to ``CTRL`` whose bit 1 differs from SECURE while SECURE cannot change
     - SECURE keeps its value, and ENABLE takes bit 0 (see Registers).

Every other access, a write to a read-only register included, is answered without ``reg_err``.

Registers
---------

Offsets are byte offsets; ``reg_addr`` carries bits 11:2. Reserved bits read zero and are ignored on write. All
registers reset to zero with ``rst_n`` unless listed otherwise.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x47515203. [7:0] is the revision: 0x01 in releases 1.0 to 2.0, 0x03 in releases 2.1 and 3.0.
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ENABLE: ingress accepts messages; [1] SECURE: queue writes are Secure accesses (``axi_awprot[1]`` = 0)
   * - 0x008
     - ``STATUS``
     - RO
     - [0] IDLE: no message in the block, no fetch outstanding and no write without its response; [1] MBIST_BUSY
   * - 0x00C
     - ``CONFIG``
     - RO
     - [4:0] ``MISS_ENTRIES``; [15:8] staging slots (128)
   * - 0x010
     - ``ST_BASE_LO``
     - RW
     - [31:4] bits 31:4 of the ST base address
   * - 0x014
     - ``ST_BASE_HI``
     - RW
     - [15:0] bits 47:32 of the ST base address
   * - 0x020
     - ``INV``
     - RW
     - [1:0] KIND: 0 all, 1 by stream, 2 by stream and substream, 3 stage-2 by VMID; [31:16] SID, or VMID for
       kind 3. A write starts the invalidation.
   * - 0x024
     - ``INV_SSID``
     - RW
     - [19:0] SSID for kind 2
   * - 0x030
     - ``ERR_LOG0``
     - RO, write clears
     - [0] VALID; [1] LOST: another error came while VALID; [7:4] CAUSE; [13:8] QUEUE (causes 5, 6, 7), or the
       unexpected response's ``fill_rsp_id`` in [12:8] with [13] zero (cause 8); [31:16] SID (causes 1 to 6). A
       write of any value clears VALID and LOST.
   * - 0x034
     - ``ERR_LOG1``
     - RO
     - [19:0] SSID of the logged error (causes 2 to 6)
   * - 0x038
     - ``ERR_COUNT``
     - RO
     - [15:0] errors logged since reset, saturating
   * - 0x040
     - ``MSG_COUNT``
     - RO
     - Messages accepted, wrapping
   * - 0x044
     - ``WRITE_COUNT``
     - RO
     - Write responses received, wrapping
   * - 0x048
     - ``DROP_COUNT``
     - RO
     - Messages dropped, every cause, wrapping
   * - 0x04C
     - ``FETCH_COUNT``
     - RO
     - Fill requests issued, wrapping
   * - 0x050
     - ``MBIST``
     - RW
     - Write [0] = 1 to start. Read: [0] BUSY; [1] DONE; [2] FAIL; [27:16] failing memories
   * - 0x800 + 32q
     - ``QBASE_LO``
     - RW
     - [31:6] bits 31:6 of queue q's base address
   * - 0x804 + 32q
     - ``QBASE_HI``
     - RW
     - [15:0] bits 47:32 of queue q's base address
   * - 0x808 + 32q
     - ``QCFG``
     - RW
     - [0] ENABLE; [7:4] LOG2SIZE: the queue holds 2\ :sup:`LOG2SIZE` entries; [31:16] VMID
   * - 0x80C + 32q
     - ``QPROD``
     - RO
     - [15:0] producer index: writes of the queue whose responses have returned
   * - 0x810 + 32q
     - ``QCONS``
     - RW
     - [15:0] consumer index, written by software
   * - 0x814 + 32q
     - ``QSTAT``
     - RO, write clears
     - [15:0] DROPS: messages dropped because the queue was full, saturating; [16] OVERFLOW. A write with bit 16
       set clears both.
   * - 0x818 + 32q
     - ``QWIDX``
     - RO
     - [15:0] write index ``WIDX``: writes issued to the queue

``QBASE`` in the write address is ``{QBASE_HI[15:0], QBASE_LO[31:6]}``. Writes to read-only registers are ignored.
``INV`` and ``INV_SSID`` read back the last value written.

A read of ``CTRL`` returns ``{30'b0, SECURE, ENABLE}``. ENABLE and SECURE are core registers. Both reset to 0 with
``rst_n``, and a register-side reset alone leaves both as they are. ENABLE takes bit 0 of every ``CTRL`` write. SECURE
takes bit 1 only while no write can be in flight, under the condition that also lets a memory test start. ENABLE
must be 0, ``STATUS.IDLE`` must be 1 and no memory test may be running, all judged on the values before the write.

.. list-table:: ``CTRL`` writes
   :header-rows: 1

   * - At the write
     - Bit 1 of the write
     - ENABLE after
     - SECURE after
     - ``reg_err``
   * - ENABLE 0, ``STATUS.IDLE`` 1 and no memory test running
     - 0 or 1
     - Bit 0
     - Bit 1
     - 0
   * - Any other state
     - Equal to SECURE
     - Bit 0
     - Unchanged
     - 0
   * - Any other state
     - Different from SECURE
     - Bit 0
     - Unchanged
     - 1

A write of 0b11 while the block is disabled and idle therefore sets both bits. A write that disables the block and
asks for a new SECURE in one step stops ingress but is refused, and software writes SECURE again once
``STATUS.IDLE`` reads 1. While the block is enabled, a write that keeps SECURE as it is (for example 0b00 with SECURE
at 0) is answered normally. Because ``STATUS.IDLE`` can still read 0 as the initialization after a core reset or a
memory test ends, a ``CTRL`` write that waited through it and changes SECURE can be refused.

The error log keeps the first error until software clears it. ``ERR_COUNT`` counts every error of causes 1 to 8,
including one that only sets LOST. A write to ``ERR_LOG0`` clears VALID and LOST only, and the other fields of the
log are meaningful only while VALID is 1 and only for the causes listed with them. ``STATUS.IDLE`` does not depend
on ``CTRL.ENABLE``. It follows the units' idle signals two cycles late and reads 0 while the block initializes after
a core reset or a memory test, so a read answered as initialization ends can still return 0 although the block holds
no message.

Writing ``QCFG``, ``QBASE_LO``, ``QBASE_HI`` or ``QCONS`` never changes ``QWIDX``, ``QPROD`` or ``QSTAT``. Only a core
reset and the end of a memory test clear them.

Register accesses that reach the pipeline
-----------------------------------------

The queue registers live in the queue-state memory, so every access to an offset from 0x800 takes one slot of the
hit pipeline, in which ingress accepts no message. A queue register write takes effect between two messages:
those that reach the queue-state stage before it use the old value and later ones the new value. Which messages
those are depends on the timing of the crossing and is free. A message that waits on a fetch uses the value that
is current when it re-enters the pipeline. Writing ``QCONS`` makes room in a full queue for messages that reach the
queue-state stage afterwards.

``INV`` stops ingress, waits until every message accepted before the write has its write response or has been
dropped and no fetch is outstanding, and then removes the selected entries from the caches: every ST, CD and
stage-2 entry for kind 0, the ST entry of SID and every CD of SID for kind 1, the CD of SID and SSID for kind 2, and
every stage-2 entry of VMID for kind 3. The write is acknowledged when that is done. Ingress opens again when the
core acknowledges the write, a few core cycles before ``reg_ack`` rises.
So once software sees the acknowledge, no message uses an old descriptor and no fetch from before the command can
install one. Fills that were outstanding at the command are used by the messages that wait on them and removed with
the rest.

``MBIST`` starts the memory test only when ``CTRL.ENABLE`` is 0, ``STATUS.IDLE`` is 1 and no test is running;
otherwise a write with bit 0 set is answered with ``reg_err`` and nothing starts. A write with bit 0 clear does
nothing. The test runs a March test over all twelve memories, one after another, and overwrites them. When it ends the
caches and queue state are initialized as after a core reset, ``MBIST.DONE`` rises and ``MBIST.FAIL`` and the
failing-memory mask show the result. Queue register accesses and ``INV`` writes made during the test wait until it
ends. Every register access made during the initialization after the test waits until it ends. Memory index order in
the mask (bits 16 upward): ST tag 0, ST tag 1, ST data, CD tag 0, CD tag 1, CD data 0, CD data 1, stage-2 data, queue
state 0, queue state 1, staging 0, staging 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two messages for one queue
     - Written in arbiter order, each at the next write index. A message spaced any number of cycles behind
       another of its queue sees that message's write index.
   * - A message that hits while an earlier message of its VMID waits on a fetch
     - It waits behind it, and both are written in arrival order.
   * - A message while an earlier message waits on its ST entry
     - It waits until that ST entry has returned, whatever its own descriptors. It is then written after the
       earlier message if both have one VMID, and in either order otherwise.
   * - A hit and a fill for one cache set
     - A message reads the tags and data as they were before the fill, or both as they are after it, never a mix.
       A fill never installs a second copy of a descriptor that the cache already holds.
   * - Two misses on one descriptor
     - One fetch; both messages use its result.
   * - A fill and an invalidation for one descriptor
     - The invalidation completes after the fill has been used, and then removes the descriptor.
   * - A register write and a message for one queue
     - The order is free, as above.
   * - A full queue
     - The message is dropped and counted; later messages are written once ``QCONS`` makes room.
   * - A fill error
     - Every message waiting on that fetch is dropped and logged with cause 4; the descriptor is not cached.
   * - A write response error
     - The write counts as done for ``QPROD`` and is logged with cause 7.
   * - A ``CTRL`` write that would change SECURE while ENABLE is 1, while ``STATUS.IDLE`` is 0 (a message or a write
       in flight) or while a memory test runs
     - SECURE keeps its value and the write is answered with ``reg_err``. ENABLE takes bit 0, so a write that also
       clears ENABLE stops ingress. Every write in flight keeps the ``axi_awprot`` of the old SECURE.
   * - An unexpected fill response (see Fill port)
     - Discarded in the cycle after it is taken, logged with cause 8 and counted. Nothing else changes, and
       ``fill_rsp_ready`` is high again two cycles after it was taken unless a core reset or a memory test has
       begun.
   * - Errors that reach the log in one cycle
     - Each is counted in ``ERR_COUNT``, up to four in a cycle. The log takes the first in the order queue check
       (causes 5 and 6), front drop (causes 1 to 4), write response error (cause 7), unexpected fill response
       (cause 8), and sets LOST. An unexpected fill response and a write response error each reach the log and the
       count three cycles after they are taken, so of the two taken in one cycle the write response error is logged
       and the fill response sets LOST. Against causes 1 to 6, whose delay to the log depends on the pipeline, the
       order of an unexpected fill response is free.
   * - A write to ``ERR_LOG0`` and an error that reach the log in one cycle
     - The log is cleared and then takes the error, so VALID reads 1. Because the write crosses from ``reg_clk``,
       the core cycle in which it acts is free within one cycle, so for a write made near an error VALID may read
       1 or 0. ``ERR_COUNT`` counts the error either way.
   * - A response offered for a slot before that slot's request is taken, and taken after it
     - It is judged when it is taken, so it is used as the slot's response.
   * - A second response to one request
     - Until the cycle after the slot's next request is taken, it is unexpected and discarded with cause 8. From
       then on it cannot be told from the next request's response and is used as that response. The response that
       it displaces is then used by the request after that if the slot has issued one, and discarded with cause 8
       otherwise, so a slot that issues its ST, stage-2 and CD requests in turn carries the displacement along.
       Such a response from before an ``INV`` can then install a descriptor after the command's acknowledge.
   * - A response to a request made before a core reset
     - It is discarded with cause 8 while its slot has no request outstanding, and used if the slot has issued a
       new request since the reset.
   * - A core reset with messages, fetches and writes in flight
     - All are abandoned; the neighbours are reset with the core.
   * - A register-side reset during a long access
     - See Clocks and resets: the access finishes in the core, its acknowledge is discarded, and the next access
       waits for it.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift and capture. Resets come straight from their ports, and memory outputs are replaced by scan
       flops.
   * - ``scan_en``
     - in
     - 1
     - 1 in shift. Each group clock is then its ``scan_clk`` and the memories are disabled.
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - Shift clocks of groups 0 to 3.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. They are low in the RTL, which has no chains yet. In the layout each follows the last cell
       of its chain, so in functional mode its value carries no meaning.

In functional mode ``scan_en`` and ``test_mode`` are 0 and the scan clocks are held low. The chains, their groups
and the shift and capture sequences are described in the specification, section "Test".
