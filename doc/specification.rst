Specification
=============

Balustrade-GQR is a system-MMU guest queue router. It takes device messages on two ingress ports, looks each one up
in a stream-table (ST) cache and a context-descriptor (CD) cache, and writes it through an AXI4 write master into one
of 64 guest queues in memory. Descriptors that miss are fetched over a fill port by a miss tracker, while messages of
other guests that hit go on. Software controls the block through a register port on its own 200 MHz clock. The server
processor carries eight copies, one for each I/O root-complex group, so area counts.

The block is hardened flat as one sign-off level, ``gqr``, whose top module is ``gqr_top``. It is built in ASAP7.
Release 3.0 runs its core clock at 1.1 GHz (0.909 ns) at the slow corner (SS, 0.63 V, 100 C), and releases 1.0 to 2.1
run it at 1.0 GHz. What is seen at the ports and registers is specified in the Interface chapter, and this chapter
does not repeat it.

The RTL was frozen at the RTL of commit ``f9507ad``, and the outline with it (die 231.444 x 176.58 um, core 227.124 x
172.26 um). A later change to either needs a reason from a sign-off or run report, a review finding or a failing test,
and names it. One change has been made since: the sign-off command's rtl check found 1,812 registers of the fetch
slots whose next state differed from the RTL, because 29 reads of per-slot arrays used walker numbers wider than
their index (run record "RTL check of the fetch slots"). Commits ``aba53ea`` and ``b9d7a8e`` read every per-slot
array through an in-range slot index, and the RTL is frozen at ``b9d7a8e``. The outline did not change. Release 1.1
changed the handling of fill responses outside the protocol (Interface, section "Fill port"), and release 2.0 took that
change into the RTL at commit ``529d28f``. The floorplan of release 2.0 called for no further RTL change, so the RTL of
release 2.0 is frozen at ``529d28f``. Release 2.1 adds ``CTRL.SECURE``, which sets the Non-secure bit of
``axi_awprot`` (Interface, sections "Queue writes" and "Registers"), as a metal-only ECO on release 2.0's layout. In
release 2.1 that change was a patch that the build applied to a copy of release 2.0's RTL. Release 3.0 takes release
2.1's RTL into the source tree at commit ``ad6d334`` with no further change, so its function and its ``ID`` value
(0x47515203) are those of release 2.1. It is the 1.1 GHz speed grade of release 2.1, laid out again with the same
outline and pin positions.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module and instance
     - Function
     - Memories
     - Shift group
   * - Ingress
     - ``gqr_ingress``, ``u_ingress``
     - Two skid-buffered valid/ready ports and a round-robin arbiter that takes one message a cycle.
     -
     - 0, key-store words 80 to 127 in 1
   * - ST cache
     - ``gqr_st_cache``, ``u_st_cache``
     - 256 entries in 64 sets of 4 ways, keyed by stream ID.
     - ``u_st_tag0``, ``u_st_tag1``, ``u_st_data``
     - 0
   * - CD cache
     - ``gqr_cd_cache``, ``u_cd_cache``
     - 512 entries in 128 sets of 4 ways, keyed by stream and substream ID.
     - ``u_cd_tag0``, ``u_cd_tag1``, ``u_cd_data0``, ``u_cd_data1``
     - 0
   * - Stage-2 cache
     - ``gqr_s2_cache``, ``u_s2_cache``
     - 32 entries, fully associative, tags in flops, compare and select in one cycle.
     - ``u_s2_data``
     - 1
   * - Miss tracker
     - ``gqr_miss_tracker``, ``u_miss_tracker``
     - ``MISS_ENTRIES`` fetch slots, the wait lists, order and replay.
     -
     - 2, wait records 48 to 127 in 3
   * - Queue writer
     - ``gqr_queue_writer``, ``u_queue_writer``
     - Queue-state read, modify and write, address generation and the staging buffer.
     - ``u_qs0``, ``u_qs1``, ``u_stg0``, ``u_stg1``
     - 3
   * - Write master
     - ``gqr_axi_writer``, ``u_axi_writer``
     - AXI4 AW, W and B channels with 256-bit data.
     -
     - 1
   * - Register port
     - ``gqr_reg_port``, ``u_reg_port``
     - The four-phase handshake on ``reg_clk`` and its crossing to ``clk``.
     -
     - ``reg_clk`` side and 3
   * - Register file
     - ``gqr_reg_core``, ``u_reg_core``
     - Control, queue programming, invalidation, error log and counters.
     -
     - 3
   * - Memory BIST
     - ``gqr_mbist``, ``u_mbist``
     - A March test of all twelve memories, started from a register.
     -
     - 1

The ingress unit also holds the cache sweep (``gqr_cache_sweep``), which initializes and invalidates the caches,
and the key store of every staging slot. The miss tracker holds the fetch slots (``gqr_fetch_slots``) and a
round-robin picker (``gqr_pick``). The queue writer holds the staging slot pool (``gqr_slot_pool``), and the write
master the per-queue counts of writes without a response (``gqr_pending_writes``).

``MISS_ENTRIES`` is 8. It moves the size of the block more than any other parameter, and values from 8 to 24 are
allowed. The trial synthesis put the block far above the first estimate of its size, so the lowest value was
chosen, and the planned size is now the synthesized one (table "Cells by unit" under Budgets). Miss throughput
follows from it as ``MISS_ENTRIES`` fetches per slot round trip. A slot's round trip is the responder's latency, from
the handshake of a fill request to that of its response, plus the cycles in the block from that response to the
slot's next request: about 15 after an ST entry, 5 after a stage-2 entry, and 31 after a CD when the slot goes on to
a message that waited for a slot. While every miss needs only its CD, a fetch therefore takes a slot for the latency
plus about 31 cycles, and over walks of ST, stage-2 and CD for the latency plus about 17 cycles on average. These
cycles were read from the fill port's handshakes in the bench run ``+test=miss``, whose responder answers 101 cycles
after each request, handshake to handshake. Throughput is also at most one ST or CD fetch every four cycles, the
rate at which fills pass the pipeline (section "Fills").

Clock multiplexers, clock gates, synchronizers and every SRAM sit behind wrappers. ``gqr_clock_mux`` selects a group
clock (``u_clock_mux0`` to ``u_clock_mux3``). ASAP7 has no two-input multiplexer cell, so it is an ``AO22x2`` cell
(``u_mux``) with an inverter on the select. ``gqr_clock_gate`` is an ``ICGx1`` cell (``u_icg``) that takes ``scan_en``
on its test enable. ``gqr_sync`` is a two-flop synchronizer with a synchronous reset to a chosen value, and
``gqr_reset_sync`` synchronizes a reset port (``u_core_reset`` on ``clk``, ``u_reg_reset`` on ``reg_clk``). Each macro
type has its own SRAM wrapper, which holds the BIST multiplexer, the test gating of the enables, the output register and
the scan observe and bypass logic. The macro inside each wrapper is named ``u_macro``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Macro
     - Words x bits
     - Size (um)
     - Contents
   * - ``u_st_tag0``, ``u_st_tag1``
     - ``gqr_sram_64x28``
     - ``fakeram7_64x28``
     - 64 x 28
     - 14.63 x 6.00
     - ST tags
   * - ``u_st_data``
     - ``gqr_sram_256x128``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.00
     - ST entries (VMID, stage-2 base, CD table pointer)
   * - ``u_cd_tag0``, ``u_cd_tag1``
     - ``gqr_sram_128x64``
     - ``fakeram7_128x64``
     - 128 x 64
     - 16.72 x 21.60
     - CD tags
   * - ``u_cd_data0``, ``u_cd_data1``
     - ``gqr_sram_256x128``
     - ``fakeram_256x128``
     - 256 x 128
     - 16.72 x 84.00
     - CDs (ASID, stage-1 base, queue number)
   * - ``u_s2_data``
     - ``gqr_sram_32x46``
     - ``fakeram_32x46``
     - 32 x 46
     - 6.08 x 11.20
     - Stage-2 page numbers
   * - ``u_qs0``, ``u_qs1``
     - ``gqr_regfile_64x64``
     - ``fakeregfile_64x64``
     - 64 x 64, 1R1W
     - 8.36 x 28.00
     - Queue state
   * - ``u_stg0``, ``u_stg1``
     - ``gqr_regfile_128x64``
     - ``fakeregfile_128x64``
     - 128 x 64, 1R1W
     - 8.36 x 33.60
     - Staging buffer, one 128-bit message a slot across the pair

The macros are the platform's. Each has a single typical Liberty view, with 218 ps from clock to output and 50 ps
of setup and hold, so every figure that depends on a macro's timing or power is an estimate. The 64x28 and 128x64
macros come without a simulation model, and the register files with a model whose ports do not match their LEF, so
the project writes its own models from the LEF pins.

A memory enabled every cycle is taken to spend 1.5 pJ an access, which is 1.5 mW at 1.0 GHz, the figure of releases
1.0 to 2.1. At release 3.0's 1.1 GHz the same energy gives 1.5 pJ x 1.1 GHz = 1.65 mW. An idle memory draws its
leakage alone. Like every other figure that rests on the memories, both are estimates.

The platform's views charge 1.345 pJ on every rising and falling clock edge whether or not the memory is enabled. That
is 2.96 mW a clock pin at 1.1 GHz and 47 mW for the 16 clock pins, against 1.65 mW for a memory enabled every cycle.
The build therefore makes run-time copies of the six views, outside the repository, with the clock-pin energy removed
and the timing unchanged. The flow and sign-off read these copies. The functional power run adds 1.65 mW for every
memory, because its workload reads every cache each cycle, and the shift run adds nothing.

The wrappers share one timing rule. The macro samples its enables, address and write data on the rising edge of its
clock. The wrapper's output register captures the macro's output on every edge at which ``hold`` is low. A read whose
address is driven during cycle t is therefore sampled at the edge that ends t and is seen by logic in cycle t + 2.
The macro's own output changes only on a read, so a read held by a stall survives as long as no new read is issued,
and every unit gates its enables with the stall. A register file that reads and writes one address on the same edge
returns the old word.

Cache organization
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cache
     - Set index
     - Tag
     - Tag words
     - Entry
   * - ST, 64 sets
     - ``SID[5:0] ^ SID[11:6]``
     - ``SID[15:6]``, 10 bits, with a valid bit
     - ``u_st_tag0`` holds ways 0 and 1, ``u_st_tag1`` ways 2 and 3, 14 bits a way
     - ``u_st_data`` at ``{set, way}``: VMID [15:0], S2BASE [51:16], CDPTR [95:52]
   * - CD, 128 sets
     - ``SID[6:0] ^ SSID[6:0]``
     - ``{SID[15:0], SSID[19:7]}``, 29 bits, with a valid bit
     - ``u_cd_tag0`` holds ways 0 and 1, ``u_cd_tag1`` ways 2 and 3, 32 bits a way
     - ``u_cd_data0`` (ways 0 and 1) and ``u_cd_data1`` (ways 2 and 3) at ``{set, way[0]}``: QUEUE [5:0],
       ASID [21:6], S1BASE [57:22]
   * - Stage-2, 32 entries
     - None
     - VMID and ``IPA[47:12]`` in flops, with a valid bit
     - None
     - ``u_s2_data`` at the entry number: PPN [35:0]

The CD tag holds the whole SID, so an invalidation by stream matches tag bits 28:13 alone, and ``SSID[6:0]`` is
recovered from the set index. Only valid descriptors are cached, so a set valid bit means a valid descriptor. Every
cache fills the lowest-numbered invalid way or entry, and otherwise the way that a round-robin counter of its own
names (2 bits for the ST and CD caches, 5 bits for the stage-2 cache). The counter advances on each fill into a full
set.

Hit pipeline
------------

Cycle 0 is the cycle in which a message is taken into a port's skid buffer (valid and ready high). A memory access
in cycle n has its address and enable driven during cycle n and is sampled by the macro at the end of cycle n. A
message that hits, with nothing else contending, presents its write address (``axi_awvalid`` high) in cycle 11, one
cycle inside the limit of 12.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Memory edges
   * - 1
     - The op arbiter picks one operation. A message takes the offered staging slot, its payload goes to the
       staging buffer and its key to the key store, and the ST and CD set indexes are formed.
     - ``u_stg*`` written at the end of cycle 1
   * - 2
     - Tag address and enable driven from the stage-2 register
     - ``u_st_tag*`` and ``u_cd_tag*`` sampled at the end of cycle 2
   * - 3
     - Tag output from the macros
     - Tag outputs registered at the end of cycle 3
   * - 4
     - Four-way compares on the registered tags, hit way, data address formed in the same cycle
     - ``u_st_data`` and ``u_cd_data*`` sampled at the end of cycle 4
   * - 5
     - Data output from the macros
     - Data outputs registered at the end of cycle 5
   * - 6
     - VMID, bases and queue number taken from the registered data, order check, merge with a fetch slot
     -
   * - 7
     - Queue-state address driven from the stage-7 register
     - ``u_qs*`` sampled at the end of cycle 7
   * - 8
     - Bypass selects formed and registered, queue-register write decoded, staging address driven
     - ``u_qs*`` output registered and ``u_stg*`` sampled at the end of cycle 8
   * - 9
     - Queue state from the memory or the bypass, queue checks (disabled, VMID, full), new state, write-back
     - ``u_qs*`` written and ``u_stg*`` output registered at the end of cycle 9
   * - 10
     - Write address and data formed, write pushed into the write master's buffer
     - Staging slot freed at the end of cycle 10
   * - 11
     - ``axi_awvalid`` and ``axi_wvalid`` high from the buffer
     -

Every SRAM output is registered before any compare. Two paths in the table end at SRAM pins and have the 620 ps
budget: the stage-4 path from the registered tags through the compare and way select into the data macros' address
pins, and the stage-9 path from the queue-state output through the bypass select and the full check into the
queue-state write pins. The payload is written into the staging buffer once, and only its slot number travels with
the lookup. Each message becomes one single-beat write of 16 bytes, with ``axi_awid`` equal to the queue number so
that the responses of one queue return in order, as the Interface chapter gives. When the write buffer is empty the
address and the data beat of a write are offered in the same cycle.

Queue-state bypass
~~~~~~~~~~~~~~~~~~

Every operation that reaches stage 9 reads its queue's state at the end of cycle R = 7 and writes it back at the end
of cycle W = 9. The operation k places ahead writes back at the end of the later operation's cycle W - k. The read
misses that write when W - k is not earlier than R, because a register file returns the old word when a read and a
write of one address share an edge. The read therefore misses exactly the write-backs of the W - R = 2 operations
ahead of it. The nearer one (k = 1) writes after the read, and the farther one (k = 2) writes on the read's own edge.
When the later operation is in stage 9 those two are in stages 10 and 11, so stage 9 takes the state from the
stage-10 or stage-11 state register when the queue numbers match, the nearer first. The match flags are formed in
stage 8 and registered. The depth follows from the edges, so a stage added between R and W adds one to it. A stall
does not change the depth, because reads and write-backs happen only at edges that advance the pipeline. The bench
run ``+test=spacing`` sends messages to one queue spaced 1 to 8 cycles apart. Spacings 1 and 2 exercise the nearer
and the farther bypass, 3 a write on the edge before the read, and the longer ones no overlap.

Stall
~~~~~

Back-pressure on AW or W stalls the hit pipeline as a whole. The write master derives ``stall`` from its own
registered state (see Write master), so it leaves a flop, and the ready inputs never reach it. While ``stall`` is
high no stage advances, every SRAM enable is low, the wrappers keep their registered outputs, and an edge does
nothing. The front stages also hold for one cycle on ``replay_go``, when a waiting message takes stage 7 (see
Replay). Stage 1 takes nothing while the front holds, and ingress stops once its skid buffers are full. A stall moves
no message, so the credit rule of the order check is unchanged by it.

Queue writer
------------

The queue state sits in ``u_qs0`` and ``u_qs1``, one word for each queue, at the queue number.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - ``u_qs0``
     - 41:0
     - QBASE, address bits 47:6 (``QBASE_LO[31:6]`` in 25:0, ``QBASE_HI[15:0]`` in 41:26)
   * - ``u_qs0``
     - 57:42
     - VMID
   * - ``u_qs0``
     - 61:58
     - LOG2SIZE
   * - ``u_qs0``
     - 62
     - ENABLE
   * - ``u_qs1``
     - 15:0
     - WIDX
   * - ``u_qs1``
     - 31:16
     - QCONS
   * - ``u_qs1``
     - 47:32
     - DROPS
   * - ``u_qs1``
     - 48
     - OVERFLOW

The unlisted bits are written as zero and never read. A queue is full when ``(WIDX - QCONS) mod 2^16`` has a bit set
at or above bit LOG2SIZE. In stage 9 a message that passes the checks advances WIDX by one, a message for a full
queue advances DROPS (saturating) and sets OVERFLOW, and a queue-register write updates its field. The write index is
masked by 2\ :sup:`LOG2SIZE` - 1 to form the address. A queue-register access is answered in the cycle after it
leaves stage 10.

After a core reset, and from the second cycle after the memory test releases the memories, the queue writer writes
zero into all 64 words of both memories, one word a cycle, so every queue is disabled with every field zero after 64
cycles. The staging buffer is not initialized, because a slot is read only after stage 1 has written it.

The staging buffer holds message bits 63:0 in ``u_stg0`` and bits 127:64 in ``u_stg1``, one word for each slot. The
slot pool (``gqr_slot_pool``) keeps the set of free slots and offers the lowest one. A slot returns to the pool when
its message leaves stage 10, written or dropped at the queue checks, or when the front reports a drop, up to two
returns a cycle, and it can be offered again one cycle later. The free count that the ingress credit rule reads is
registered and counts every slot held by no message, the offered one included.

Write master
------------

The write master (``gqr_axi_writer``) keeps a write buffer of three entries, each with the queue number, address bits
47:4 and the 128-bit message. The address and data channels have their own pointers and counts. An entry is offered
on AW while it is the oldest without an address transfer, and its data beat while it is the oldest without a data
transfer and its address is offered in the same cycle or has been transferred, so a beat never precedes its address.
An entry is free when both transfers are done. ``axi_awvalid``, ``axi_wvalid`` and ``axi_wstrb`` come from
registers, ``axi_awid``, ``axi_awaddr`` and each half of ``axi_wdata`` are one gate level after registers, and
``axi_awprot[1]`` is the inverse of the register ``write_secure``. The other AW fields and ``axi_wlast`` are
constants.

``write_secure`` is the write master's registered copy of ``CTRL.SECURE``, loaded on every edge of ``clk``. The copy
sits beside the port so that the route from the register file ends at a register and not in the output budget. It
follows SECURE one cycle late and has no reset of its own, so it reads 0 from the second edge of a core reset, long
before the initialization lets a write out. SECURE changes only while ingress is disabled and the block is idle (see
Register access). The first write after a change belongs to a message accepted after ENABLE has been set, by the
same ``CTRL`` write at the earliest, and reaches AW in cycle 11 of that message at the earliest. Every AW beat
therefore carries the current SECURE, and ``axi_awprot`` is steady while ``axi_awvalid`` waits for ``axi_awready``.

The stall is a register, set for the next cycle when the occupancy plus this cycle's push reaches 3, or when the
writes without a response plus this cycle's push reach 127. The occupancy is the larger of the two channel counts.
Pops are left out of the rule so that the ready inputs reach only the pointers, counts and valid registers. When the
stall is low the occupancy after the edge is at most 2, so the next push fits. With a slave that is always ready an
entry lives one cycle, the stall never rises and writes go out at one a cycle.

``axi_bready`` is a register, high from the cycle after both the queue state and the caches are initialized until the
next core reset or the start of a memory test. ``axi_bvalid``, ``axi_bid`` and ``axi_bresp`` are registered at the
port, and in the next cycle a response lowers its queue's pending count and is reported to the register file. Any
non-zero ``axi_bresp`` is logged as cause 7.

The producer index is not stored. ``QPROD`` is WIDX less the queue's pending writes, counted per queue in
``gqr_pending_writes`` (64 counts of 7 bits, each behind its own clock gate), raised by a push into the buffer and
lowered by a registered response. The stall rule keeps the total below 128, so no count overflows, and a slave that
holds more than 127 responses back slows the pipeline. A read of ``QPROD`` takes WIDX from stage 10 after the bypass
and the pending count of the same cycle, so it is exact, and the subtraction is made in the following cycle.

Miss path
---------

A lookup can need up to three fetches, one after another.

1. The ST entry, at the ST base plus the stream ID times 16.
2. The stage-2 entry for the CD's guest-physical address, since the CD table pointer is guest-physical.
3. The CD itself, at the physical address that the stage-2 entry gives.

The miss tracker has ``MISS_ENTRIES`` fetch slots. Each slot serves one key (SID and SSID), walks it through the ST,
stage-2 and CD steps that it needs, and holds the VMID, S2BASE, CDPTR, ``IPA[47:4]`` and PPN as they become known. A
slot has at most one fetch outstanding, and ``fill_req_id`` is its number. Each fetch is one fill request and one
256-bit response, from which the descriptor is taken at the offset recorded when the request left. The slots that
need a fetch are served in turn. A slot's fields and then the address sums are registered before the request
register, which loads only when it is empty, so at most one request leaves every second cycle. Fill responses are
taken one at a time into a 256-bit register, and ``fill_rsp_ready`` comes from a flop and rises one cycle after
``axi_bready``.

Each slot has an outstanding flag, which reads 1 from the cycle after its request's handshake on the fill port. Every
response is taken into the response register as in release 1.0, and a known flag is loaded beside it in the same
cycle, from the port's id and the flags of that cycle: the id is below ``MISS_ENTRIES`` and names a slot whose flag
reads 1. The flag of the slot that all five bits of the id name is cleared by that take, so it reads 0 from the next
cycle. A response whose id names no outstanding slot clears nothing, because the slot that its id names has its flag
clear already, and an id of ``MISS_ENTRIES`` or more names no slot. The rest of the miss path sees the response
register as holding a response only while the known flag is set. An unknown response is therefore dropped in the
next cycle, in which it only sends an event with its id to the error log (cause 8), and ``fill_rsp_ready`` rises
again one cycle later, as after a response that is used at once.

The known flag is a flop of its own, loaded from the id inputs like the response register's id field. The first
form of the change put the eight-way selection of the flags between ``fill_rsp_valid`` and both the response
register's valid flop and the ``fill_rsp_ready`` flop, so that an unknown response never loaded the register and
``fill_rsp_ready`` stayed high. On release 1.0's layout those two flops take ``fill_rsp_valid`` with 145 ps to spare
at the slow corner, and the ECO built from that form missed setup on them and on the flags by up to 437 ps, so the
selection was moved to the known flag. A stray response therefore takes one turn of the port (two cycles), as a
response that is used at once does, and a response offered in the cycle after it waits one cycle (Integration
notes, "Known limits").

Because the flag rather than the slot's state decides, a response to a slot that is free, merged, waits for a
stage-2 lookup, is about to issue its request, has had its response taken, or has completed while its messages are
replayed is dropped in the same way. So is a response to a request made before a core reset, as long as its slot has
not issued a new request since. The flag cannot tell which request a response answers: a response that names a slot
with a request outstanding is used as that slot's response.

The stage-2 cache is looked up only on this path. Its 32 comparators of about 52 bits each take one key, which is
registered four times, once for each group of eight entries, to split the fan-out, and the compare and select drive the
address of ``u_s2_data`` in the same cycle, within the 620 ps budget. Each entry's tag sits behind its own clock
gate. The result (hit, PPN and the key looked up) returns three cycles after the miss tracker's request register,
and lookups leave at most every second cycle, so each result is seen before the next lookup's merge search. A
stage-2 fill compares first and writes only an absent entry.

Stage 1 takes one operation a cycle, in this order of priority: a step of the cache sweep for initialization or
invalidation, a fill's probe or write, the second lookup of a waiting message that found no free fetch slot, a
queue-register access, and a new message. A replay does not pass stage 1 (see Replay).

Merging
~~~~~~~

Every descriptor is fetched once while a slot holds it or fetches it.

* A message whose key equals a slot's key joins that slot.
* An ST miss with no slot of its key takes a new slot. The slot copies the ST entry from a slot of the same SID that
  holds it, or waits on the slot that is fetching it.
* A stage-2 miss joins the same way a slot that holds or fetches the same VMID and IPA page.

A fill's result, or its error, is handed in one cycle to every slot merged on it. A message that finds no free slot
waits without one. Such messages are served one at a time, in turn, as slots free, either by joining the slot of
their key or by taking a free slot, which first looks the key up again through the pipeline. While such messages
exist, new misses take no free slot.

A slot completes when its CD is known, or its fetch has failed, and its own ST install has reached stage 6. One slot
completes in a cycle. Its result (VMID and queue number, or a drop cause) reaches every message waiting on it in the
next cycle, and the slot is free from then on. A failed or invalid fill ends the slot and every slot merged on it,
with drop cause 1 (ST entry not valid), 2 (CD not valid), 3 (stage-2 entry not valid) or 4 (fill error).

Fills
~~~~~

The tag macros have no write mask, so an ST or CD fill is a read, modify and write of its set that takes two
operations in the pipeline. Both enter at stage 1, ahead of queue-register accesses and messages.

1. The probe reads the set in stage 2. In stage 4 the cache finds whether the descriptor is already present, in
   which case nothing is written, and otherwise chooses the victim way and forms the new tag word. It keeps them
   with the fill data in a read-modify-write register of its own.
2. The write writes the tag word in stage 2 and the entry in stage 4, on the edges at which a message reads tags and
   data. Stage 1 holds the write until the probe has left stages 2 and 3, so the write never reaches stage 2 before
   the probe has left stage 4.

A message ahead of the write therefore reads the old tags and the old data, and a message behind it the new tags and the
new data, never a tag of one and the data of another. The slot that fetched the descriptor stays matchable until the
write reaches stage 6, so a message that read the set before the new tag was written finds the slot and joins it, and
every later message hits. No fill installs a descriptor that its probe found present, so no two ways ever match one key.
Each cache has one fill in the pipeline at a time. The next probe may follow a write at once, so a fill takes two
pipeline operations and at least four cycles. A stage-2 fill compares and writes in one cycle, so it cannot install a
second copy either.

Order rules
~~~~~~~~~~~

Messages of one queue are written in the order in which the arbiter takes them, and hits of other guests pass
misses. Waiting messages are kept apart from the fetch slots, so a guest whose messages wait holds no more slots than
it has fetches. A waiting message keeps its payload in its staging slot, and its record is indexed by that slot, so
the ingress credit for a staging slot also reserves the record and all 128 messages can wait. The 36-bit key of each
slot is kept in the key store of the ingress unit. A record holds its list, its state (ready, waiting on a fetch
slot, needing a fetch slot, or dropped with a cause), the VMID and queue number once known, the fetch slot it waits
on, and the next record of its list. The records form linked lists in arrival order, one for each VMID that has a
waiting message and one, the unknown list, for messages whose VMID is not known yet. The rules that keep the order
are these.

1. The order check in stage 6 passes a hit on to stage 7 only when the unknown list is empty and no waiting message
   has its VMID. Any other message becomes a waiting message, ready to replay if it hit.
2. While the unknown list holds a message, every later message that does not pass joins the tail of the unknown
   list, whatever its descriptors. Otherwise a message that misses in the ST cache joins the unknown list, and any
   other message joins the tail of its VMID's list.
3. Only the head of the unknown list leaves it. It moves to the tail of its VMID's list once the VMID is known, from
   its own record or from the ST entry that its fetch slot holds, or it leaves as a drop. The later messages of the
   unknown list follow it in turn, at most one every second cycle, so every VMID's list stays in arrival order.
4. The heads of the VMID lists that are ready or dropped are picked in turn, one a cycle. A picked head replays or is
   dropped, and it stays at the head of its list until it has entered stage 7.
5. A replay carries the VMID and queue number that its fetch slot returned and is not looked up again. An eviction
   between the fill and the replay therefore cannot make it miss a second time, and it keeps its place.
6. Ingress accepts a message only when a staging slot, and with it a wait record, is reserved for it and for every
   message already between acceptance and the order check. The pipeline then never stalls behind the order check.
7. A queue belongs to the one VMID that software writes with the queue's base. A message whose CD names a queue of
   another VMID is dropped and logged.

A record is linked into its list one cycle after its order check, and the next check sees it through a bypass of
the pending record, so two messages checked in consecutive cycles keep their order. An ST miss therefore holds every
later message until its ST entry has returned, because its guest is not known
until then. From then on only the later messages of its guest stay behind it, and a later message of another guest
may be written first, since it cannot name a queue of that guest without being dropped. Hits of other guests pass
misses until the staging buffer is full.

Replay
~~~~~~

A message that leaves its list enters stage 7 directly, with its staging slot, VMID and queue number. The pick of a
ready head is registered, and ``replay_go`` follows from it. In that cycle the front stages 1 to 6 hold while stage 7
takes the replay, so a replay goes ahead of every operation in the front stages and a steady stream of hits cannot
starve it. A dropped head leaves its list in the same way and is reported to the queue writer, one drop a cycle.

Drops and invalidation
~~~~~~~~~~~~~~~~~~~~~~

A message for a full queue is dropped, and the queue's overflow flag and drop counter are set. A message whose
descriptors are invalid, or whose fill returns an error, is dropped and logged. Invalid and failed descriptors are
not cached. A message dropped in the lookup or by the miss tracker frees its staging slot through the queue writer,
which counts and logs it.

Cache invalidation (all, by stream, by stream and substream, stage-2 by VMID) is a register command. Ingress ready
falls at once. The sweep then waits until the front and the back have both been idle on two cycles in a row, which
means that every earlier message has been written or dropped, every write has its response, no fetch slot is busy
and no fetch is outstanding. Only then are the selected entries removed. The drain must include the write
responses, since a write that used an old descriptor could otherwise land after the acknowledge, and the back's
idle signal counts every write without its response. The sweep must follow the drain, since a fill outstanding at
the command could otherwise install an old descriptor after the sweep. The cost of the drain is that ingress stops
for every guest until the slowest outstanding fill and write response have returned.

.. list-table::
   :header-rows: 1

   * - Kind
     - Sweep
   * - 0, all
     - Every ST and CD tag word is cleared and every stage-2 entry invalidated.
   * - 1, by stream
     - The ST set of SID is read and rewritten, and all 128 CD sets are read and rewritten without the ways whose tag
       SID matches.
   * - 2, by stream and substream
     - The CD set of SID and SSID is read and rewritten without the matching way.
   * - 3, stage-2 by VMID
     - The stage-2 entries of VMID are invalidated in one cycle.

The command is acknowledged when the sweep ends. Ingress opens again when the core acknowledges the write, a few core
cycles before ``reg_ack`` rises. Fetches outstanding when the command arrives are used by the messages that wait on
them and removed with the rest, so no message uses an old descriptor after the acknowledge and no fetch from before
the command installs one.

After a core reset and after the memory test the sweep writes zero into every ST and CD tag word (128 operations,
with the ST words written for indexes below 64) and clears the stage-2 valid bits, which takes about 130 cycles.

Models of the order rules
~~~~~~~~~~~~~~~~~~~~~~~~~

Two Murphi models check the miss path and the hit pipeline as this chapter gives them, with replay into stage 7, a
fill as a probe and a write, one fetch slot for each key, an invalidation that drains before it sweeps, and the
memory edges of the stage table. The message model (``order_messages``) takes each lookup and order check as one
step and checks the lists, fetch slots, fills, errors and invalidation. The pipeline model (``order_pipeline``)
follows the hit pipeline cycle by cycle with all its memories, the fill's probe and write, replay and the
queue-state bypass. Both check that the messages of one queue are written in the order in which stage 1 took them,
counted where each write is pushed into the write master, and that no state is stuck. The message model also checks
that no descriptor is fetched while it is cached, that the caches hold only current descriptors outside an
invalidation, and that no write that used a descriptor completes after its invalidation. Its responder may also
send fill responses that the block does not expect: to a free slot, to a busy slot whose request has not left or whose
response has been taken, and with an id of ``MISS_ENTRIES`` or more. The model checks that such a response changes no
fetch slot, cache or message. The pipeline model also checks that no key is cached in two ways and that no queue index
is used twice.

``make model`` compiles each model with rumur (4 threads, stuck-state detection) and a C compiler at ``-O2
-mcx16``, and runs it under a 300 s limit. It fails on any error, unreached cover, liveness violation, crash or
time-out. It then builds each model once more with one rule removed and requires each such run to stop at that
rule's own check. The figures below are from ``make model`` on 2026-12-22, started with no ``build/model`` folder.

.. list-table::
   :header-rows: 1

   * - Run of ``make model``
     - States
     - Rules fired
     - Time at 4 threads
     - Result
   * - ``order_messages``
     - 1,019,946
     - 10,876,107
     - 77 s
     - No error, 8 covers reached
   * - ``order_pipeline``
     - 570,456
     - 1,175,765
     - 22 s
     - No error, 6 covers reached
   * - Both models and the twelve runs without a rule, from clean
     -
     -
     - 2 min 44 s
     - Pass

.. list-table::
   :header-rows: 1

   * - Rule removed
     - Model
     - The run stops at
   * - Later messages join the unknown list
     - ``order_messages``
     - A write that follows a later message of its queue
   * - A replay enters after the order check
     - ``order_messages``
     - A write that follows a later message of its queue
   * - A message without a fetch slot looks its key up again
     - ``order_messages``
     - A descriptor fetched while cached
   * - An invalidation waits for the messages
     - ``order_messages``
     - A cache holding an old descriptor outside an invalidation
   * - The sweep follows the drain
     - ``order_messages``
     - A cache holding an old descriptor outside an invalidation
   * - The drain waits for write responses
     - ``order_messages``
     - A write that completes after the invalidation of its descriptor
   * - The fill port discards an id of ``MISS_ENTRIES`` or more
     - ``order_messages``
     - An unexpected fill response that changes a fetch slot, cache or message
   * - The fill port discards a response to a slot with no request outstanding
     - ``order_messages``
     - An unexpected fill response that changes a fetch slot, cache or message
   * - Bypass depth 2 (set to 1)
     - ``order_pipeline``
     - A queue index used twice
   * - A fill takes a pipeline operation
     - ``order_pipeline``
     - A descriptor cached in two ways
   * - The probe checks presence, and the slot stays matchable until the write
     - ``order_pipeline``
     - A descriptor cached in two ways
   * - A replay enters stage 7
     - ``order_pipeline``
     - A write that follows a later message of its queue

The cases of the second review (the design review's DR-14 to DR-17) were real on the architecture as first
written, and the rules in this chapter close them. The one exception is the starvation of a replay, which needs a
replay that waits for a free stage 7. A picked head enters on the next edge that is not a stall, so no ingress
traffic delays it. The models also settled these points.

* A fetch started without a fresh lookup can fetch a descriptor that another message has just fetched and cached.
  With every fetch slot busy, two messages of one stream wait without a slot. When one slot frees, the first takes
  it and installs the ST entry and the CD, and the second would take a slot without looking again. One slot for
  each key, and a second lookup through the pipeline before a waiting message takes a slot, close this.
* With a bypass of depth 1, two replays of one queue two cycles apart fail. The second reads on the edge on which
  the first writes, and stage 11 is not bypassed. Read as the architecture first worded it, with the read address
  taken on the edge that starts cycle 7, the depth would have been 3.
* Either of two rules alone keeps one way for each key: the fetch slot that stays matchable until the fill's write
  reaches stage 6, or the probe that skips a descriptor already present. The design has both, and the first also
  avoids a second fetch.
* The credit rule holds as stated. At the modelled size every staging slot is taken while a message is still
  before its order check, and the order check still finds a record.
* The whole-pipeline stall needs nothing of its own. Every stage, memory access and bypass register holds, so a
  stall is a gap between two edges in which fills may arrive.
* Both fixes that the second review offered for each of DR-16 and DR-17 passed at the same sizes in a first
  version of the models. The other choices were a replay through stage 1 with priority over ingress, and an
  invalidation that keeps ingress open and marks every live message and outstanding fetch. The replay into stage 7
  and the draining invalidation were kept because they are simpler to build, at the cost of the drain given above.

The model writer made these decisions. Across an invalidation, a message accepted before the command may use a
descriptor as it was before or after software changed it, and after the acknowledge nothing uses, caches or still
writes with the old one. A message accepted before the command may combine an old ST entry with a new CD and be
dropped for naming a queue of another VMID. Order is checked where a write is pushed to the write master, and
responses of one queue are taken to return in order by their AXI ID. A fill reads descriptor memory when its request
leaves. Any way can be a fill's victim, which covers every replacement policy. A full queue is a free choice, not a
function of a consumer index. A fill's write enters stage 1 at the earliest edge allowed. A fetch slot completes on
the edge on which its write leaves stage 6, one cycle before the RTL delivers the result, which no message can
observe. A picked head is always the current head of its list, so two replays of one list are two cycles apart.
Fetches of keys outside the model can hold fetch slots, which is how a miss without a free slot is reached with two
streams. A fetch slot's request leaves in a step of its own, after the slot is taken and again after its ST response,
and its outstanding flag is set in that step, so a slot can be busy with no request outstanding. An unexpected
response goes through the same port check as an expected one and carries the descriptor that memory holds at that
moment. One with an id of ``MISS_ENTRIES`` or more names a modelled slot, busy or not, in its low bits. The responder
may send any number of unexpected responses, because one that is discarded leaves the state as it was. In the
invalidation part one comes only while some fetch slot is busy, so that a state in which nothing else can happen is
still reported as stuck.

The message model has one substream for each stream, so a CD key is a stream key and copying an ST entry from a slot
of the same SID is not exercised. The stage-2 fetch is folded into the CD step, and each VMID owns one queue. It
models invalidation by stream and of all entries, but not by stream and substream or stage-2 by VMID. A run is
either a capacity part, with fill errors, up to two evictions and fetches of keys outside the model, or an
invalidation part, with fill errors, at most one eviction and one command, after which ingress stays closed. The
invalidation part leaves out the fetches of outside keys and a second eviction, because with them the run did not
finish within 290 s. AW and W are one write, every response is OKAY, and the producer index, the error log and
``ERR_COUNT``, resets and the register port are not modelled. The responder sends no unexpected response with the id
of a slot that has a request outstanding, because the block cannot tell it from the expected one. This leaves out a
second response that comes after the slot's next request has left, a misrouted response to a busy slot and a
response to a slot held by a fetch of an outside key (Integration, section "Known limits"). In the invalidation part
no unexpected response comes while every fetch slot is free.

The pipeline model has one CD set with two ways, two keys (key k of VMID k and queue k), two fetch slots, four
staging slots and a 2-bit producer index, which covers every write-back that a bypass of depth 2 can miss. It leaves
out the ST and stage-2 caches, the unknown list and invalidation (all in the message model), fill errors, drops at
the order check, the second lookup of a message without a fetch slot, queue-register accesses, the cache sweep, the
skid buffers and the second ingress port, and the write master's buffer and responses. Back-pressure is a gap
between edges.

Each counterexample of the models is a directed case in the bench.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected at the ports
     - Bench run
   * - Hit behind an ST miss of the same guest (DR-15)
     - An ST miss of one stream, then a hit of another stream of the same VMID and queue on the other port one
       cycle later, with the ST fill held for 200 cycles. In a second form, three messages of one stream miss, the
       first one's ST fill fails, and the third arrives between the second one's ST and CD fills.
     - No write to the queue before the ST fill returns, then the two in order. In the second form the first is
       dropped with cause 4 and the other two are written in order.
     - ``+test=review``
   * - Replay keeps its place (DR-16)
     - A message waits on its fills, and a later message of its stream is sent at every offset from 0 to 12 cycles
       after the CD fill's handshake, alone and as a pair.
     - The waiting message first, then the later ones, at every offset.
     - ``+test=review``
   * - Replay not starved (DR-16)
     - A message of one guest waits on its CD fill while two other guests send hits on both ports.
     - Its write address no later than that of the same replay alone.
     - ``+test=review``
   * - Fill against a hit (DR-14)
     - A full CD set, a hit on the way that the next fill replaces, and a fill for a fifth CD of the set at every
       offset from 6 cycles before to 8 after the hit's acceptance.
     - The hit written to its own queue at every offset.
     - ``+test=review``
   * - One fetch for one descriptor (DR-14)
     - Two messages of one uncached CD, the second at every offset from 6 cycles before to 4 after the first one's
       fill.
     - One fill request for the line, the two in order, and a later message of the CD hits.
     - ``+test=review``
   * - Second lookup before a new slot
     - Every fetch slot busy with held fills, two messages of an uncached stream, then one held fill released.
     - One fill request each for the stream's ST and CD lines, and the two messages in order.
     - ``+test=review``
   * - Invalidation drains before it sweeps (DR-17)
     - A message waits on its held CD fill while software changes the CD and writes ``INV``, by stream and of all.
       In other forms the fill returns the old CD during the drain, the CD moves to another guest's queue, or a
       write response is held for 300 cycles.
     - Ingress closed until the acknowledge, the acknowledge only after the write response, and later messages of
       the stream written as the new CD says.
     - ``+test=review``
   * - Queue-state bypass (DR-12)
     - Messages to one queue spaced 1 to 8 cycles apart, and two messages that wait on one fill and replay back to
       back.
     - Consecutive write indexes, none repeated.
     - ``+test=spacing``, and ``+test=review`` for the replays

Register access
---------------

The register port (``gqr_reg_port``) takes a request on ``reg_clk`` and passes it to the core through a two-flop
synchronizer. When the core side takes the request it copies the held fields into ``clk`` registers, whose enable
comes straight from the synchronizer, so every crossing ends on registers inside the port. The answer returns the
same way, with the read data and error copied into ``reg_clk`` registers enabled by the synchronized acknowledge.
``reg_rdata`` and ``reg_err`` reset to zero.

The register side's acknowledge and busy synchronizers reset to one, and every transfer and every register-side
reset ends in a flush state that waits until the core shows neither acknowledge nor busy. A new request is taken only
on a second idle sample. Both signals are checked because their two synchronizers can resolve on different edges.

This protection sets a lower bound on ``clk``. The case that needs it is a core reset that takes effect a few cycles
after the core has raised the acknowledge of an access that the register side has caught. The register side answers
the access and lowers its request, and the core, out of reset, can sample the request just before it falls and take
the access again. Its busy must then reach the register side by the second idle sample, one ``reg_clk`` period after
the answer, or the next access is taken, answered with the old acknowledge and never carried out. The request and
the busy each cross within the 1.0 ns bound, the core spends two ``clk`` periods between them, and about 0.1 ns more
is needed, so two ``clk`` periods and 2.1 ns must fit in the 5 ns of ``reg_clk``. ``clk`` must therefore run at
690 MHz or faster, 3.45 times ``reg_clk``. At 1.1 GHz the sum is 3.92 ns, which leaves 1.1 ns (design review
DR-46).

The register file (``gqr_reg_core``) handles one access at a time. A register below offset 0x800 is answered in the
cycle after the access arrives. A queue register waits until the core is ready and no memory test runs, then asks
stage 1 for a pipeline slot and is answered when it returns from stage 10. An ``INV`` write stores its fields, waits
in the same way, starts the invalidation and is answered when the sweep ends.

A memory test starts from a ``MBIST`` write only when ingress is disabled, the block is idle and no test or
re-initialization is in progress. The memories belong to the test from its start until the test's busy signal has
risen and fallen, and registers below 0x800 stay readable meanwhile. The core then stays not ready, so that every
register access waits, for four cycles and until both the queue state and the caches are initialized again, and only
then does ``MBIST.DONE`` rise. ``STATUS.IDLE`` is taken from the front and back idle signals on two cycles in a row.
The counters take their events through a register, so they lag the events by two cycles. The error log records the
first error of a cycle in the order queue-check drop, front drop, write response error, unexpected fill response, and
sets LOST when more than one arrives. ``ERR_COUNT`` adds all of them, up to four in a cycle. An unexpected fill
response is seen one cycle after it is taken, as a write response is in the write master's response register, and both
events are registered as they enter, so both reach the log three cycles after they are taken.

``CTRL`` is held in two registers of the register file, ENABLE and SECURE, both reset by the core reset. SECURE takes
bit 1 of a ``CTRL`` write only under the condition that starts a memory test (ENABLE 0 before the write, the block
idle, and no test or re-initialization in progress), and a write whose bit 1 differs from SECURE at any other time
is answered with ``reg_err``, as a refused test start is. SECURE drives ``write_secure`` in the write master.
ENABLE's logic is that of release 2.0, so ENABLE takes bit 0 of every ``CTRL`` write, a refused one included. The
change is made on release 2.0's spare cells, and leaving ENABLE's logic as it was keeps it within them.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are active low and asynchronous at the ports.
Each is shifted into two flops of its own clock and then used as a synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. The two flops have no reset themselves, so assertion also passes both of them, and the clock
must run while the port is low. A reset takes effect within three cycles of its clock after the port falls and ends
two to three cycles after it rises. At power-up the reset is unknown until two edges have passed with the port low.
With ``test_mode`` high the synchronizer output is the port itself.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The pipeline, the wait lists, the fetch slots, the staging slot pool, the error log, the counters and every
       core register are reset. After the reset ends the sweep clears the cache tags in about 130 cycles while the
       queue writer clears the state of all 64 queues in 64, and the ports stay closed until both are done, at most
       200 cycles. The register side keeps running. A register access in progress is held by the register side,
       issued again once the core is ready, carried out on the reset state and acknowledged. An access that the core
       takes in the first cycle of the reset completes on the edge that resets both sides, and nothing of it is
       kept. An access that the core has finished before the reset, while its acknowledge is still crossing to the
       register side, is answered with that acknowledge, and a write of that kind is lost to the reset.
   * - ``reg_rst_n`` alone
     - The register side is reset and ``reg_ack`` falls. The core keeps running, and a core access in progress
       finishes there, but its acknowledge is discarded. The register side raises no new request until the core
       shows that no access is in progress, so a late acknowledge is never taken for a new access.
   * - Both
     - The whole block is reset, and the core initializes as after ``rst_n``.

``rst_n`` is also the reset of every core-clock interface (ingress, fill and AXI), so the neighbour on each of them is
reset with the core, as AXI requires of ARESETn. Transfers in flight at a core reset are abandoned on both sides, and
nothing issued before the reset is answered after it. No port accepts a transfer while the logic behind it is in
reset or initializing. The bench run ``+test=resets`` applies each reset alone in mid-traffic and makes an access in
the first cycle after each reset ends.

``make xcheck`` simulates the block in four states from unknown register and memory contents, with both resets
and then each alone, and requires every control output to be 0 or 1 from the fourth edge of its clock with the
reset low. The run record "Unknown control outputs after reset" gives its results on the RTL and the synthesized
netlist.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``capture``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.909 ns
     - 10.0 ns, rising at 0
     - Not selected
   * - ``reg_clk``
     - ``reg_clk``
     - 5.000 ns, asynchronous to ``clk``
     - 10.0 ns, rising at 5.0 ns
     - 10.0 ns, rising at 7.5 ns
   * - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - Not selected
     - Not selected
     - 10.0 ns, rising at 0, 2.5, 5.0 and 7.5 ns

The longest ``clk`` period at which the block may be signed off is 1.0 ns. Release 3.0 is the 1.1 GHz speed grade and is
signed off at 0.909 ns, with at least +20 ps of setup slack at SS in every mode, and releases 1.0 to 2.1 were signed off
at 1.0 ns. The other clocks are the same in every release. Every clock has a 50% duty cycle, 30 ps of setup uncertainty
and 8 ps of hold uncertainty. Timing uses 5% OCV on cells and nets and 10% on the SRAMs, whose views are typical only.
Setup and hold are met in every mode at SS, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Group clocks
   * - ``func``
     - 0
     - 0
     - ``clk``
   * - ``capture``
     - 0
     - 1
     - ``clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3``

Each unit is clocked by one of four group clocks. Group clock g is ``scan_clk<g>`` while ``scan_en`` is high and
``clk`` otherwise, selected by ``u_clock_mux<g>``. The four multiplexers are placed together near the centre of the
block, so that ``clk`` reaches them with matched delays and the four group trees can be balanced as one tree in the
functional and capture modes. Capture therefore runs on the functional tree and is not staggered. In shift the group
clocks rise 2.5 ns apart to spread the shift current over the period. The tester stops every clock while
``scan_en`` changes.

The register side runs on ``reg_clk`` in every mode. In shift the tester drives ``reg_clk`` in phase with
``scan_clk3``, and in capture it drives ``reg_clk`` half a period after ``clk``. Every crossing between the two clocks
then captures a value launched by the other clock's earlier edge.

Crossings between ``reg_clk`` and ``clk`` use a four-phase request and acknowledge, each passed through a two-flop
synchronizer, with the held data qualified by them. Each crossing path is bounded by ``set_max_delay`` of 1.0 ns with
``-ignore_clock_latency`` and has its hold check cut by a hold-only false path. The reset ports are timed from the
clock edge with the same bound and no hold check, since they enter through synchronizers. The bound is the
specification's crossing limit and does not follow the core clock. The held fields are launched with the request
and taken into ``clk`` registers at least two ``clk`` cycles later, 1.818 ns at 1.1 GHz, after the request has
passed both synchronizer stages, so they have settled within the 1.0 ns bound.

Constraints
~~~~~~~~~~~

Each mode has its own constraints, and all three share the margins (uncertainty, the OCV derates with twice the
derate on the memories, a ``BUFx4_ASAP7_75t_R`` driver on every input and 10 fF on every output).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
     - Ports
   * - ``func``
     - ``clk`` at 0.909 ns, ``reg_clk`` at 5 ns
     - ``scan_en`` and ``test_mode`` at 0, scan clocks low
     - The interface budgets on ``clk`` and ``reg_clk``
   * - ``shift``
     - ``scan_clk0`` to ``scan_clk3`` and ``reg_clk`` at 10 ns, staggered
     - ``scan_en`` and ``test_mode`` at 1, ``clk`` low, both resets inactive, every functional input steady
     - Outputs at 40% of the period on their unit's shift clock (ingress group 0, write master group 1, fill port
       group 2, register port ``reg_clk``)
   * - ``capture``
     - ``clk`` at 10 ns, ``reg_clk`` at 10 ns rising at 5.0 ns
     - ``scan_en`` at 0, ``test_mode`` at 1, scan clocks low
     - Every port at 40% of the period on ``clk`` or ``reg_clk``

In shift the functional inputs serve no chain, and an input that feeds several groups has no single shift edge, so
the tester holds them steady. Each scan port is timed against the clock of the register at its end of the chain, at
40% of that clock's period. The layout times the functional and shift clocks in one session, with ``scan_en`` and
``test_mode`` free and the two sets of clocks physically exclusive behind the group multiplexers, so that repair
covers both modes. There ``scan_en`` and ``test_mode`` are bounded at 5.0 ns into either domain and have no hold
check, because they change only while the tester holds the clocks. The layout keeps the hold check of
the reset ports, which the capture mode times, and asks 15 ps more hold at the functional and scan inputs than the
modes do. With both corners loaded, one reference register serves the port budgets at both corners, and at the fast
corner alone, as sign-off times it, that reference can arrive a few picoseconds earlier.

Each port budget is set against the registers' mean clock arrival once the trees stand, so the constraints are read
again after the trees are built. Each mode looks up each clock's reference once, because a look-up times every
register of the clock.

Clock trees
~~~~~~~~~~~

Before the trees are built, the four group multiplexers are moved side by side to the centre of the core, and each
memory clock pin gets a latency 60 ps ahead of the registers. The tree builder turns that latency into skew and then
drops it, so the memory clock pins are clocked ahead of the registers that drive them. The trees aim at a slew of
55 ps at the register pins at the slow corner and carry a non-default rule on the half of their levels nearest the
root. Clock wires are estimated as M5, where the trunks run. ``reg_clk`` has its own tree, and
each ``scan_clk`` port is buffered to its multiplexer. Setup and hold are then repaired at both corners in every mode,
and again on the routed database, one mode at a time with both corners loaded.

Test
----

The block has full scan with clock gating. Every flop, synchronizer stages included, is a scan flop, and every clock
gate takes ``scan_en`` on its test enable. There are 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``.

Shift groups
~~~~~~~~~~~~

In shift the flops form four groups. Each group is clocked by its own shift clock through its group multiplexer,
and the register side by ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Group
     - Shift clock
     - Rising edge
     - Units
     - Flops
     - Share
   * - 0
     - ``scan_clk0``
     - 0
     - Ingress except key-store words 80 to 127, ST cache, CD cache and their seven SRAM wrappers
     - 4,717
     - 23.7%
   * - 1
     - ``scan_clk1``
     - 2.5 ns
     - Stage-2 cache and its SRAM wrapper, memory BIST, write master, key-store words 80 to 127 of the ingress
     - 5,072
     - 25.5%
   * - 2
     - ``scan_clk2``
     - 5.0 ns
     - Miss tracker except wait records 48 to 127 (fetch slots, wait records 0 to 47, order check and replay)
     - 5,290
     - 26.6%
   * - 3
     - ``scan_clk3``
     - 7.5 ns
     - Queue writer and its four register-file wrappers, register file, ``clk`` side of the register port, core
       reset synchronizer, wait records 48 to 127 of the miss tracker
     - 4,832
     - 24.3%
   * - ``reg_clk``
     - ``reg_clk``
     - 7.5 ns
     - ``reg_clk`` side of the register port, register reset synchronizer
     - 85
     -

Each group must hold 20% to 30% of the scan flops of groups 0 to 3. The counts are those of the synthesized netlist
with ``MISS_ENTRIES`` at 8, each flop placed in the group whose multiplexer drives its clock. The key-store words
and wait records of the upper staging slots are clocked from another group's clock to bring every group near 25%,
and each of these register banks is on one clock. Outside shift every group clock is ``clk``, so the split does not
change behaviour. The fetch slots move with ``MISS_ENTRIES`` and stay in group 2.

Chains
~~~~~~

Synthesis uses no flop without a scan twin and no latch, and the flops are swapped for scan flops after the floorplan.
The chains are stitched after the first global placement. Each scan flop's group is found by tracing its clock back to a
group multiplexer or to ``reg_clk``. The flops are ordered by group (0, 1, 2, 3, then the ``reg_clk`` flops) and, within
a group, in bands 5.4 um high taken alternately west to east and east to west. The list is cut into 16 chains whose
lengths differ by at most one flop. The longest chain sets the shift time of a pattern (E0-286 "VLSI Test", Indian
Institute of Science, lecture 1, section "Scan Pattern"), and the limit is 2%, so the one-flop rule meets it with room
to spare.

A chain that passes from group g to group g + 1, or from group 3 to the ``reg_clk`` flops, does so through one
lockup latch (``DLLx1``), open while the launching clock is low. Group g + 1 rises 2.5 ns after group g, so without
the latch it would capture the bit that group g has just launched. The latch is closed while the launching clock is
high, for 5.0 ns from its rising edge, so group g + 1 captures the old bit, and the latch opens 2.5 ns after that
capture.
At the crossing into the ``reg_clk`` flops, which rise with ``scan_clk3``, the latch gives half a period of hold
margin. No chain passes from a later group to an earlier one. Because each group holds more than one chain's length,
a chain crosses at most one group boundary, and the block has at most four lockup latches. A latch adds no shift
cycle. No chain ends on the first stage of a synchronizer, so that a first stage drives only its second stage. Where a
chain would, that flop changes places with the nearest earlier flop of its group in the same chain.

The ASAP7 scan flop has only an inverted output, so a chain inverts its data once for each flop it passes. The chain
description records each chain's polarity with its cell order.

``make scan-sim`` writes a netlist from the placed database and shifts a random pattern through all 16 chains with
the staggered clocks, once with ``reg_clk`` in phase with ``scan_clk3`` and once with it 1 ns late. Without delays
a ``reg_clk`` flop takes the old bit even where no latch stands, so only the late run shows a missing latch at that
crossing. Each scan output is compared with the bit shifted in one chain length earlier, and every cell with the bit
that its place in the description implies. The run record "Scan shift through every chain" gives the result on the
trial placement.

Memories in test
~~~~~~~~~~~~~~~~

While ``scan_en`` is high every SRAM's chip and write enables are held off, so shift neither writes nor reads a
memory. While ``test_mode`` is high the wrapper's output register captures a bypass value instead of the macro's
output. For a single-port macro the value is the write data XOR the concatenation of write enable, chip enable and
address, zero-extended, and for a register file the write data XOR the read enable, write enable, read address and
write address. The value is taken after the BIST multiplexer and the scan gating, so every macro input bit and the
multiplexer reach a scan flop, and the logic fed by a memory is driven from the output register, which is a scan
flop. The 870 output-register flops of the twelve wrappers are the units' SRAM output registers. The memories
themselves are tested by ``gqr_mbist``.

Resets in test
~~~~~~~~~~~~~~

While ``test_mode`` is high the reset synchronizers pass ``rst_n`` and ``reg_rst_n`` straight through, so the tester
controls both resets from the ports in capture. Every reset acts through the functional data input of a flop. The
tester holds both resets inactive and ``clk`` low while it shifts.

Memory BIST
~~~~~~~~~~~

``gqr_mbist`` runs March C- (w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) on each memory, first with a solid
background and then with a checkerboard in which bit j of word a is inverted when j and a differ in their lowest bit.
It tests the memories one after another in the order of the failing-memory mask, with 20 operations a word, so a run
takes 31,420 cycles (28.6 us at 1.1 GHz) and overwrites every memory. Software starts it through the ``MBIST`` register
with ingress disabled and the block idle, and reads a pass or fail result and the mask, as the Interface chapter
gives. A start while a run is in progress is ignored, and a core reset stops a run at once.

While it runs the test owns every SRAM through the wrappers' BIST multiplexers, and the units leave their enables low.
The wrappers' output registers then capture on every cycle and ignore ``hold``, so a pipeline stall cannot hide a read.
Each read word is registered, compared with the expected value and reduced into four width groups, masked by the width
of the memory under test. Between memories the test drains its pipeline before it changes the select. When it ends the
caches and queue state are initialized as after a core reset. The bench run ``+test=mbist`` starts it from the register
and checks the block afterwards, and sign-off repeats the bench on the final netlist.

Shift and capture sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is held high for the whole test. With every clock stopped the tester raises ``scan_en`` and shifts,
pulsing ``scan_clk0`` to ``scan_clk3`` at 0, 2.5, 5.0 and 7.5 ns and ``reg_clk`` with ``scan_clk3`` in each 10 ns
period. It then stops the clocks, lowers ``scan_en``, and captures with one pulse of ``clk`` followed 5.0 ns later by
one pulse of ``reg_clk``. The scan clocks are held low in capture and in the functional mode.

The chain description, which is part of the hand-off, is written from the final netlist by
``scripts/scan_chains.py``, and the scan shift simulation reads it. It gives the number of scan flops, the
flops of each group and the number of lockup latches. For each chain it gives the scan input and output ports, the
length, the groups and clocks the chain passes, each lockup latch with its clock and the cell it follows, whether
the scan output is inverted, and every cell in order with its group, clock and inversion. The capture pulse order is
the one given above.

Floorplan
---------

The floorplan of release 2.0 is laid out from the data flow, and release 3.0 is laid out again on the same plan.
Messages enter on the west edge, the lookups run through the memories in the south half, misses leave and fills return
on the north edge, and the writes leave on the east edge. Each unit has a region in that order, each memory stands
beside the logic that its pins serve, and the pins of each edge are ordered by interface and bit to match the units
behind them. The plan's coordinates, regions and pin order are kept in ``flow/floorplan_plan.json``, which the flow, the
floorplan check and the floorplan report read. Every coordinate in this section is measured from the core's lower-left
corner.

Utilization is the area of the standard cells (taps included, fill and decap not) and macros over the core area, and
it is planned at 56% (run K of the plan: 54.3% placed, 56.2% routed). The outline is that of release 1.0 and stays fixed: a die of 231.444 x 176.58 um, and
a core of 227.124 x 172.26 um (4,206 sites by 638 rows, 1.32:1) 2.16 um inside the die on every side. It was sized
from the synthesized netlist's cell area with the scan flops, the 11% that the clock trees and repair added in the
first routed run, the taps and the memories.

Data flow and unit order
~~~~~~~~~~~~~~~~~~~~~~~~

The block's connections decide the order more than its pipeline does. Ingress holds the two skid buffers, the
arbiter, the lookup pipeline's key registers and the key store, whose 4,608 registers feed only the miss tracker's
replay multiplexers (15,174 loads). The miss tracker, with 5,870 um2 of cells, is 40% of the block, and it connects to
ingress, the fetch slots, the lookup results and the queue writer. The plan therefore puts the miss tracker in the
middle of the west half, as one compact region, and the key store inside that region. Ingress keeps a narrow region
along its pins, west of the staging memories that its payloads fill. A first plan that kept the key store in the ingress
region made 4,671 nets cross one region edge, and detailed routing left 972 markers there (run record "Release
2.0").

From west to east the core holds ingress (x 3 to 13.5) and the staging memories, the miss tracker (x 13.5 to 112) with
the fetch slots above it under the fill pins and the register file below it on the south pins, the ST and CD memories
with their logic (x 112 to 191), the queue-state memories, and the queue writer and write master under the east
pins. The stage-2 cache takes the north-east corner beside the fetch slots, whose lookups it serves.

Memories
~~~~~~~~

Every SRAM has its pins on its west edge on M4, so a mirrored (MY) memory has them on its east edge. The macros block
M1 to M4 and keep 2 um of keep-out, in which no row is placed. Memories that stand side by side abut, since a gap
under 15 um would leave rows too short for tap cells. Stacked memories stand 1.08 um apart, and the lowest 1.08 um
above the core's edge, so that a pin at a memory's edge can be reached.

.. list-table::
   :header-rows: 1

   * - Memories
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``u_stg0``, ``u_stg1`` above it
     - (15.5, 1.08), (15.5, 35.76)
     - R0
     - Ingress, which writes every payload into them
   * - ``u_st_data``, ``u_st_tag0`` and ``u_st_tag1`` above it
     - (122, 1.08), (124.09, 86.16), (124.09, 93.24)
     - R0
     - The ST logic, x 112 to 120
   * - ``u_cd_data0``, ``u_cd_tag0`` above it
     - (138.72, 1.08), (138.72, 86.16)
     - MY
     - The CD channel, x 157.44 to 172.72
   * - ``u_cd_data1``, ``u_cd_tag1`` above it
     - (174.72, 1.08), (174.72, 86.16)
     - R0
     - The CD channel
   * - ``u_qs0``, ``u_qs1`` above it
     - (191.44, 1.08), (191.44, 30.16)
     - MY
     - The queue writer, x 201.8 to 227.1
   * - ``u_s2_data``
     - (186.02, 152.01)
     - R0
     - The stage-2 cache around it

``u_st_data`` abuts ``u_cd_data0``, ``u_cd_data1`` abuts ``u_qs0``, and the ST tags are aligned with the east edge
of ``u_st_data`` so that they abut ``u_cd_tag0``. Release 1.x kept all four register files in one column on the east
side. The staging memories moved to the west edge, between ingress and the miss tracker. Both sides carry 128 bits per
message, but the write from ingress ends at the memories' pins with the 620 ps budget of a path into an SRAM, while
the read-out to the write master runs from the wrapper's output register to the write buffer, register to register.
The move makes the read-out and the queue writer's read address the long buses of the block (section "Buses").

Regions
~~~~~~~

A cell belongs to a unit when its name starts with the unit's instance. A cell that synthesis left at the top level
joins a unit when its nets reach that unit and no other, and cells of a memory wrapper join the region of the unit
that the memory's pins face. Port buffers, the memory test, the clock multiplexers and top-level cells that reach
several units have no region. The regions shape global placement and are released before repair and legalization,
because the placer keeps every cell outside a region that is not its own; the floorplan check then holds the placed
units to their regions.

Each region is sized from its cells' area in the synthesized netlist (with the scan flops), grown by 11% for the
repair, hold buffers and clock buffers that the first routed run added and by 0.4% for the spare cells, at a planned
density of at most 0.66. The ST, CD, ingress and queue-writer regions are looser, because their width is set by the
memory faces and pin stretches that they serve. The rest of the core (some 3,500 um2 between the regions, over the
memory tops and along the pins) takes the cells without a region.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region (um)
     - Area (um2)
     - Cells (um2)
     - Planned density
     - Centroid (um)
   * - Ingress, with the staging memories' wrappers
     - x 3 to 13.5, y 0 to 172.26
     - 1,809
     - 647
     - 0.40
     - (8.2, 86.1)
   * - Miss tracker, with the ingress key store
     - x 25.86 to 112, y 20 to 142; x 13.5 to 25.86, y 71 to 142; x 25.86 to 40 and 90 to 112, y 3 to 20;
       x 112 to 150, y 110 to 142
     - 13,217
     - 7,610
     - 0.64
     - (71.6, 83.6)
   * - Fetch slots
     - x 13.5 to 150, y 142 to 169.26
     - 3,721
     - 1,814
     - 0.54
     - (81.7, 155.6)
   * - Register file and register port
     - x 40 to 90, y 3 to 20
     - 850
     - 377
     - 0.49
     - (65.0, 11.5)
   * - ST cache, with the ST memories' wrappers
     - x 112 to 120, y 3 to 100
     - 776
     - 227
     - 0.33
     - (116.0, 51.5)
   * - CD cache, with the CD memories' wrappers
     - x 157.44 to 172.72, y 3 to 108
     - 1,604
     - 363
     - 0.25
     - (165.1, 55.5)
   * - Stage-2 cache, with its memory's wrapper
     - x 150 to 227.12, y 136 to 172.26
     - 2,797
     - 1,189
     - 0.50
     - (188.6, 154.1)
   * - Queue writer, with the queue-state memories' wrappers
     - x 201.8 to 227.12, y 0 to 62
     - 1,570
     - 599
     - 0.42
     - (214.5, 31.0)
   * - Write master
     - x 201.8 to 224.12, y 62 to 134
     - 1,607
     - 707
     - 0.49
     - (213.0, 98.0)

The cell areas are those of the regions' groups on the floorplan of the release run, and the planned density counts
the 11.4% that repair and spares add. The miss tracker's region is the densest, since every micron that it gives up
lengthens its replay and pick paths. The regions under pin stretches (ingress, the register
file, the fetch slots, the write master, and the miss tracker's two south boxes under the scan and clock pins) keep
3 um from the core's edge, so that the port buffers have room.

Buses
~~~~~

The connections between units that the plan makes long, or that are widest, are given below with their planned
length. A bit's length runs from its driver to its farthest load, and the floorplan check measures a bus as the
median over the nets that leave its first end and reach the other through cells without a unit name (select and
control nets included, so the count is not always the bit count). Paths that end at SRAM pins have the 620 ps budget
of the section "Budgets"; the others are register to register, with about 760 ps of logic and wire once the clock
uncertainty, the clock-to-output time and the derate are taken.

Repair builds these routes from RVT and LVT buffers and inverters 60 to 100 um apart, at slews up to 150 ps, because
it stops at its margin. At SS a BUFx4 in RVT takes 55 ps for 60 um of M4, and in the trial layout of the plan (run K
of the run record "Release 2.0") the long routes cost 1.0 to 2.4 ps/um. The staging buffer's read-out, the longest,
then spends about 540 ps of its cycle in wire and buffers and keeps +214 ps, and the lookup keys reach the CD data
memory's address pins 273 um away with +156 ps. Every bus kept more than 150 ps of slack there at 1.0 GHz. The
1.1 GHz period is 91 ps shorter, which leaves each of them more than 59 ps, so none has a register stage.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - From, to
     - Route
     - Tracks
     - Planned length (um)
   * - Ingress payloads to the staging buffer
     - 128 data, 7 address
     - Ingress skid buffers to the staging memories' pins (SRAM)
     - M4 across the keep-out
     - 135 of M4 (6.5 um)
     - 20
   * - Key store to the miss tracker
     - 4,608
     - Inside the miss tracker's region
     - M2 to M6, over the region
     - spread
     - 40
   * - Fill data into the fetch slots
     - 256 data, 8 control
     - North pins to the response register
     - M5 down from the pins
     - 264 of M5 (12.7 um)
     - 40
   * - Fill data to the cache memories
     - 128
     - Fetch slots to the ST and CD write data
     - M5 and M7 south over the miss tracker
     - 128 of M7 (8.2 um)
     - 150
   * - Lookup results to the fetch slots
     - 94
     - ST data registers to the fetch slots
     - M5 and M7 north
     - 94 of M7 (6.0 um)
     - 150
   * - Stage-2 lookups of the fetch slots
     - 95
     - Fetch slots to the stage-2 cache
     - M4 and M6 east
     - 95 of M6 (6.1 um)
     - 110
   * - Stage-2 results to the fetch slots
     - 95
     - Stage-2 cache to every fetch slot, across the fetch slots' region
     - M4 and M6 west
     - 95 of M6 (6.1 um)
     - 150
   * - Staging buffer to the write master
     - 128
     - Staging memories' read registers to the write buffer
     - M6 east over the miss tracker and the memories
     - 128 of M6 (8.2 um)
     - 280
   * - Write data to the east edge
     - 256 data, 32 strobes
     - Write buffer to the east pins
     - M4 to the pins
     - 288 of M4 (13.8 um)
     - 40
   * - Lookup keys to the ST and CD memories
     - about 40
     - Ingress stage-2 and stage-4 registers to the tag and data address pins (SRAM)
     - M4 and M6 east
     - 40 of M6 (2.6 um)
     - 280
   * - Staging read address
     - 7
     - Queue writer to the staging memories (SRAM)
     - M4 and M6 west
     - 7 of M6
     - 260
   * - Queue-state read address
     - 6
     - Miss tracker to the queue-state memories (SRAM)
     - M4 and M6 east
     - 6 of M6
     - 220
   * - CD lookup results to the miss tracker
     - 12
     - CD data registers to the miss tracker's records
     - M4 and M6 west
     - 12 of M6
     - 250

The memory test reaches every memory, up to 263 um, and is timed like any other path; it has no bus of its own.

Pins
~~~~

Each interface takes the edge that the requirements give it, on a stretch of the edge facing its unit. Within a
stretch every pin has an equal slot, in order from the stretch's south or west end: control pins first, then buses by
ascending bit, and the two ingress ports interleaved bit by bit, since the arbiter selects between the same bit of
both. Slots are 0.178 um (east) to 1.0 um (clocks) wide, 3.7 to 21 tracks of the pin's layer (M4 and M5 pitch
0.048 um). The pin placer puts pins on a grid of two tracks, so neighbours stand at least 0.096 um apart with one free
track between, which the floorplan check holds. The east stretch, the fullest, uses 382 of its 1,416 M4 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch (um)
     - Layer
     - Pins, in order
   * - West
     - y 4 to 100
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]``, ``prq_data[0]`` and so on to bit 127, ``prq_valid``,
       ``prq_ready`` (260)
   * - North
     - x 24 to 148
     - M5
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_id``, ``fill_req_addr``, then ``fill_rsp_valid``,
       ``fill_rsp_ready``, ``fill_rsp_err``, ``fill_rsp_id``, ``fill_rsp_data`` (314)
   * - East
     - y 64 to 132
     - M4
     - The B channel (``axi_bvalid``, ``axi_bready``, ``axi_bid``, ``axi_bresp``), the AW channel, then the W
       channel (``axi_wvalid``, ``axi_wready``, ``axi_wlast``, ``axi_wstrb``, ``axi_wdata``) (382)
   * - South
     - x 44 to 86
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_err``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata`` (80)
   * - South
     - x 100 to 108
     - M5
     - ``scan_clk0``, ``scan_clk1``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk2``, ``scan_clk3`` (8)
   * - South
     - x 28 to 38
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` and so on to chain 15 (32)

The block has 1,076 signal pins. Against release 1.1, the ingress pins moved to the lower part of the west edge
in front of the staging memories, the fill pins to the west part of the north edge over the fetch slots, the write-master
pins to the middle of the east edge, and the register, clock and scan pins along the south edge under the miss tracker.

Spare cells
~~~~~~~~~~~

Every unit region holds clusters of spare cells for metal-only fixes. A cluster holds one each of ``NAND2x1``,
``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``AOI22x1``, ``OAI22x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XOR2x2``, ``INVx1``,
``INVx2`` and ``BUFx2`` in RVT, and one scan flop (``SDFHx1``). Each region gets clusters for 0.4% of its cells' area,
at least one, spread on a grid over its boxes. The regions of the register file and of the write master get at least
two. A change to a register's function reaches these two regions first, and release 2.1's change used 12 of the 14 cells
of the register file's one cluster and the scan flop of the write master's (Integration notes, section "Spare cells"). A
second cluster in each keeps a like change within its own region. A cluster takes 2.42 um2 with its tie cells, so the
second one adds 0.6% to the cell area of the register file's region and 0.3% to that of the write master's.
``flow/spares.tcl`` places them on free sites before the first global placement and fixes them, so that placement and
repair work around them. Every spare input is tied low by a tie cell of its own, which a fix disconnects, and the gates
and ties are dont_touch. The spare flop hangs on the region's group clock ahead of any clock gate and on a scan chain,
with only its data input tied, so that a fix needs no change to the clock tree or the chains. Instances are named
``spare_<unit>_<cell>_<cluster>`` and their ties ``tie_spare_<unit>_<cell>_<cluster>``. The integration notes list them
by region, from the final layout (``scripts/spare_cells.py``).

Planned figures
~~~~~~~~~~~~~~~

The floorplan check (``make check-floorplan``, part of the test command) holds the placed design to the plan, and the
floorplan report (``scripts/floorplan_report.py``) gives the same figures on a final layout against the plan. A unit
stands in its region when its cells, with its guests, lie within 3 um of the region's boxes (legalization and repair
move cells after the regions are released), with at most 0.1% of them further out, and when its cell-area centroid
lies inside the region's bounds and within 25 um of the region's centroid in the table above. Each memory stands
within 0.05 um of its planned corner in its planned orientation, and each pin in its slot and order. The median
distance from a pin group to the first registers or unit cells behind it is at most 30 um for ``cmd_`` and ``prq_``,
35 um for ``fill_`` and ``axi_`` and 25 um for ``reg_``, and each bus's median length is at most its planned length.
These criteria hold the placed design. Repair after placement resizes and moves some cells, so on the routed block a
few dozen of them stand further out (run K: up to 0.66% of the register file's cells, the farthest 153 um away);
the floorplan report lists them against the plan.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. Each row below gives one net's straps, and the two nets
alternate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the cell rows
   * - M5
     - 0.12
     - 2.16
     - Straps over the rows and over the macros, which take them on their M4 supply pins wherever the macros stand
   * - M6
     - 0.288
     - 5.4
     - Straps
   * - M7
     - 0.544
     - 10.8
     - Straps
   * - M8
     - 2.0
     - 6.75
     - Mesh
   * - M9
     - 3.2
     - 10.8
     - Mesh, with the bump pads

The rails are thin, about 50 ohm/um, so the M5 straps stand 2.16 um apart and no cell is more than about a micron of
rail from a strap. A sheet estimate at 1.6 W/mm2 gives about 3% drop on VSS with a stock mesh of 1.6 um straps at 10.8
um. M8 and M9 therefore carry twice that metal for each micron of width, which halves their sheet resistance. M8 is at
its 2 um width limit and takes a shorter pitch instead. The grid is proved at placement with the router's static
analysis on the bump sources, at the slow corner's supply with the power of a memory enabled every cycle in every memory
(1.65 mW in release 3.0), against the 2.4% limit and before the clock tree is built. The table below is release 1.x's
trial placement (run record "Trial synthesis and placement"), which drew 36 mW in that analysis, 18 mW of it in the
memories, with the router's default activity, so the drops are estimates. With the memories in release 2.0's places, run
K's placement dropped 8.16 mV (1.30%) on VDD and 8.51 mV (1.35%) on VSS, both at the four clock multiplexers beside the
clock pins, which drive the whole unbuffered group clocks until the tree is built. The worst memory was ``u_st_tag0`` at
5.16 mV (0.82%) on VDD and ``u_s2_data`` at 4.78 mV (0.76%) on VSS. ``u_stg0`` now stands 53 um from its nearest VSS
bump, against 9 um before, and every memory still takes at least three M5 straps of each net.

.. list-table::
   :header-rows: 1

   * - M5 strap pitch
     - VDD drop
     - VSS drop
   * - 5.4 um, the platform's
     - 12.31 mV, 1.95%
     - 13.55 mV, 2.15%
   * - 2.16 um, the flow's
     - 7.47 mV, 1.18%
     - 8.64 mV, 1.37%

Supply enters from bumps at 50 um pitch over the block. The bump sites are at (25 + 50i, 25 + 50j) um from the die's
lower-left corner, VDD where i + j is even and VSS where it is odd, which gives 5 x 4 sites on this die, ten on each
rail. Each bump is a 20 um square pad on M9, and the sign-off sources are the M9 straps of its net under that pad. Each
rail's bumps are 70.7 um apart on the diagonal, and a die corner lies 79 um from the nearest bump of one rail. Chip
integration places the copies at multiples of 100 um on the bump grid, so every copy sees this map.

Clocks and hold repair
~~~~~~~~~~~~~~~~~~~~~~

``clk`` and the shift clocks enter on the south edge at x 100 to 108 um, under the miss tracker. The four clock
multiplexers, which select ``clk`` or a shift clock for each group, have no region: placement puts them beside these
pins, and the clock-tree step moves them to the centre of the core (section "Clock trees") so that each group's tree
reaches its registers over the whole core from the middle. ``reg_clk`` enters among the register pins and clocks the
register port's ``reg_clk`` side and its reset synchronizer. The register file itself runs on ``clk`` and shifts in
group 3.

Hold repair goes where the short paths end: in each region, beside the registers that a scan chain links, and on the
input paths under the pins. In shift mode the groups rise 2.5 ns apart, so paths between groups have 2.5 ns of setup
and meet hold without buffers; the chains change group only through lockup latches, and the hold buffers of shift mode
serve the scan links within a group. Release 1.1 spent 2.25% of its cell area on hold buffers (1.18% in the functional
mode, 1.07% in shift), which the 11% growth of every region includes. In the trial layout of the plan (run K) the
hold buffers took 402 um2, 2.55% of the cell area: 158 um2 on scan inputs, most of it on the links of group 0, none on
the four links where a chain changes group, and the rest on functional and port paths, 116 um2 of it in the miss
tracker's region.

Budgets
-------

Cells and flops
~~~~~~~~~~~~~~~

The planned size of the block is that of its synthesized netlist: 80,815 cells, of which 12 are SRAM macros, with
20,001 registers and 12,414.5 um2 of standard cells. The first estimate of about 48,000 cells was made before the RTL
was written, and the netlist is 1.7 times it with ``MISS_ENTRIES`` at 8, the smallest accepted value. The limit on
the synthesized count is a ceiling, not a target, so no logic was added or removed to approach a number. SLVT cells
are 3,308 of the instances (4.1%). The figures of this section come from the netlist that synthesis made from the RTL
of commit ``f9507ad`` with the fetch slots' in-range slot index, which reads every per-slot array through a slot
number below ``MISS_ENTRIES``. The netlist synthesized before that change had 81,511 cells (run record "Placement
after the RTL timing fixes"). The tables are printed, in this form, by

.. code-block:: sh

   python3 scripts/synth_counts.py build/synth/gqr_top.v --registers build/synth/registers.tsv \
       --lef $FLOW_HOME/platforms/asap7/lef/*.lef --within u_miss_tracker.u_fetch_slots \
       --structures u_miss_tracker --rst

The netlist is flat, and every cell name begins with the instance name of its unit, except for 6,793 cells (8.4%)
that synthesis names at the top level. Of these, 2,822 are inverters on register outputs, because the flops have only
an inverted output. The script gives each top-level cell to the one unit whose cells its fan-out reaches through
other top-level cells, and otherwise to the one unit whose cells its fan-in reaches. The 1,271 cells (1.6%) that
reach several units both ways stay in the row "Top level, between units". Registers are counted from the register
list that synthesis writes with the netlist, and the area is that of each cell's LEF outline. The macros are counted
at their LEF outlines, 6,209.4 um2 in all. Synthesis's own total of 18,451.6 um2 takes 6,037.1 um2 for them from
their Liberty views and agrees on the standard cells.

Release 1.1 is release 1.0's layout with an ECO, so these tables hold for it but for the logic of the change. Its
patched RTL synthesizes to 81,404 cells with 20,017 registers, but that netlist is only the source of the ECO's
cones: the ECO adds 399 cells to release 1.0's layout, 16 flops among them, and removes 237, and the sign-off size
check counts 81,194 cells without buffers and ties (run record "ECO of release 1.1").

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Of them named at the top level
     - Registers
     - Cell area (um2)
   * - ``u_miss_tracker``
     - 49,517
     - 225
     - 8,567
     - 7,060.5
   * - of which ``u_miss_tracker.u_fetch_slots``
     - 9,718
     -
     - 2,822
     - 1,596.8
   * - ``u_ingress``
     - 7,923
     - 216
     - 5,523
     - 1,858.5
   * - ``u_s2_cache``
     - 6,158
     - 3,129
     - 2,070
     - 1,045.2
   * - ``u_axi_writer``
     - 3,958
     - 927
     - 1,024
     - 617.8
   * - ``u_queue_writer``
     - 3,209
     - 266
     - 757
     - 445.1
   * - ``u_reg_core``
     - 1,785
     - 111
     - 464
     - 256.6
   * - ``u_mbist``
     - 1,046
     - 31
     - 204
     - 157.0
   * - ``u_st_data``
     - 712
     - 94
     - 128
     - 90.0
   * - ``u_cd_cache``
     - 587
     - 11
     - 195
     - 96.8
   * - ``u_reg_port``
     - 510
     - 77
     - 164
     - 77.7
   * - ``u_st_cache``
     - 443
     - 18
     - 159
     - 76.0
   * - ``u_cd_tag0``
     - 396
     - 60
     - 64
     - 48.2
   * - ``u_stg1``
     - 395
     - 51
     - 64
     - 51.7
   * - ``u_cd_tag1``
     - 395
     - 64
     - 64
     - 48.1
   * - ``u_cd_data0``
     - 388
     - 62
     - 128
     - 63.9
   * - ``u_stg0``
     - 387
     - 48
     - 64
     - 49.3
   * - ``u_cd_data1``
     - 387
     - 62
     - 128
     - 63.8
   * - ``u_qs0``
     - 384
     - 0
     - 64
     - 46.5
   * - ``u_qs1``
     - 348
     - 6
     - 64
     - 44.1
   * - ``u_s2_data``
     - 230
     - 0
     - 46
     - 29.0
   * - ``u_st_tag1``
     - 178
     - 28
     - 28
     - 21.7
   * - ``u_st_tag0``
     - 178
     - 28
     - 28
     - 21.7
   * - ``u_core_reset``
     - 11
     - 8
     - 2
     - 2.7
   * - ``u_reg_reset``
     - 3
     - 0
     - 2
     - 0.6
   * - ``u_clock_mux3``
     - 1
     - 0
     - 0
     - 0.1
   * - ``u_clock_mux2``
     - 1
     - 0
     - 0
     - 0.1
   * - ``u_clock_mux1``
     - 1
     - 0
     - 0
     - 0.1
   * - ``u_clock_mux0``
     - 1
     - 0
     - 0
     - 0.1
   * - Top level, between units
     - 1,271
     - 1,271
     - 0
     - 141.4
   * - SRAM macros (12)
     - 12
     - 0
     - 0
     - 6,209.4
   * - Total
     - 80,815
     - 6,793
     - 20,001
     - 18,623.9

The miss tracker holds 61% of the cells and 43% of the registers, against 11,000 cells and 2,400 flops in the first
estimate. Its 128 wait records alone hold 5,248 flops (see Miss tracker structures). The ingress unit has 7,923 cells
against 2,000, because its key store holds 36 bits for each of the 128 staging slots in flops. The stage-2 cache
(6,158 cells) is close to its estimate of 6,500. The 3,129 top-level cells given to it are mostly its compare and
select, which drive the address of ``u_s2_data``. The ST and CD cache units are small (443 and 587 cells), since the
output registers of their memories sit in the SRAM wrappers. The twelve wrappers hold 4,378 cells and the 870 output
registers. Test logic outside the wrappers is small in this netlist. The four group clock multiplexers are one cell
each, and the two reset synchronizers hold 14 cells. The flops become scan flops after the floorplan, and the lockup
latches are added when the chains are stitched, so neither is in these counts.

Miss tracker structures
~~~~~~~~~~~~~~~~~~~~~~~

The miss tracker's 49,292 named cells divide into the structures below. Registers are given to a structure by their
names in the register list, and clock gates and the round-robin pickers by their instance names. The other cells are
named by their unit alone, so each is given by connection within its own level, the miss tracker or the fetch slots.
A cell that reads a key-store word of the ingress unit is counted as a key store read port, because synthesis names
both 128-to-1 read multiplexers of the key store in the miss tracker, where their addresses are formed. Any other
cell goes to the one structure whose registers its fan-out reaches before the next register, and otherwise to the
one structure whose registers its fan-in reaches. A structure therefore holds its registers, the logic that forms
their next values, and the read logic that feeds only it. The 128-to-1 multiplexers that read one wait record for a
replay or for the head of the unknown list count with the structure that reads them. 38,993 of the cells were given
by connection, and 604 (1.2%) reach several structures both ways and stay shared. The 225 top-level cells that the
table "Cells by unit" adds to the miss tracker are not divided. The order of the two rules matters most for compare
logic. With the fan-in taken first, the key compares would keep 192 cells and give the rest to the slot fields that
they read, and the wait records would hold 22,404 cells instead of 24,207.

.. list-table:: Structures of ``u_miss_tracker``
   :header-rows: 1

   * - Structure
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
   * - Wait records
     - 24,207
     - 5,248
     - 128
     - 3,447.3
   * - Order check
     - 3,685
     - 77
     - 0
     - 461.4
   * - Unknown list
     - 2,422
     - 54
     - 0
     - 323.0
   * - Head pick, replay and drops
     - 3,685
     - 245
     - 0
     - 461.1
   * - Records waiting for a slot
     - 1,074
     - 120
     - 0
     - 119.9
   * - Idle flag
     - 47
     - 1
     - 0
     - 5.3
   * - Fetch slots, key compares
     - 1,135
     - 24
     - 0
     - 139.0
   * - Fetch slots, slot fields
     - 4,067
     - 1,896
     - 32
     - 777.6
   * - Fetch slots, fill response register
     - 795
     - 258
     - 0
     - 119.0
   * - Fetch slots, fetch issue
     - 1,263
     - 205
     - 0
     - 190.0
   * - Fetch slots, stage-2 lookups
     - 1,112
     - 225
     - 0
     - 172.2
   * - Fetch slots, installs, probes and completion
     - 933
     - 214
     - 0
     - 149.9
   * - Key store read ports
     - 4,263
     - 0
     - 0
     - 618.2
   * - Shared in the unit
     - 191
     - 0
     - 0
     - 17.3
   * - Shared in ``u_fetch_slots``
     - 413
     - 0
     - 0
     - 49.0
   * - Total
     - 49,292
     - 8,567
     - 160
     - 7,050.4

Every structure serves a function of the specification, as the RTL of the miss tracker and the fetch slots shows.
Each is held in flops for the reason given. The platform's SRAMs and register files read and write one word a cycle,
with one read port.

.. list-table:: Function and storage of the miss tracker's structures
   :header-rows: 1

   * - Structure
     - Function
     - Held in flops because
   * - Wait records
     - The records of the order rules, one for each staging slot so that all 128 messages can wait. A record holds
       its VMID, queue number, fetch slot or drop cause, the next record of its list, its state and its list flags.
     - The order check compares the VMID of every record in each cycle. A completing fetch slot is compared with
       the fetch slot of every record, and writes its VMID and queue number into every record that waits on it, in
       one cycle. The state of every record feeds the head pick and the pick of records that need a slot in each
       cycle, and the valid, state and list flags of every record are reset.
   * - Order check
     - Order rules 1 and 2, with the pending and moving records that the next check sees through the bypass.
     - It holds one record at a time for a cycle. Its search is logic on the wait records.
   * - Unknown list
     - Order rule 3: the head, tail and count of the unknown list and the fields of its head.
     - Its registers are pointers, and its head record is read in every cycle.
   * - Head pick, replay and drops
     - Order rule 4, replay into stage 7 with the VMID and queue number of the record, and drops of waiting
       records, one a cycle.
     - These are pick state and pipeline registers.
   * - Records waiting for a slot
     - Merging: messages that found no free fetch slot are served one at a time, in turn.
     - These are pick state and the key of one record.
   * - Fetch slots, key compares
     - Merging: a message joins the slot of its key, an ST miss copies or waits on a slot of its SID, and a
       stage-2 miss joins a slot of the same VMID and IPA page.
     - Every slot's key is compared with the operation in stage 5, and every slot's VMID and IPA page with a
       stage-2 result, in one cycle. The results are registered.
   * - Fetch slots, slot fields
     - Miss path: the key, VMID, S2BASE, CDPTR, ``IPA[47:4]``, PPN, phase and merge source of each fetch slot.
     - Every slot is compared in each cycle and is read at up to eight slots in one cycle (fetch, response, stage-2
       lookup, probe, completion, ST owner, stage-2 owner and the head of the unknown list). A fill's result is
       written into every slot merged on it in one cycle, and the phase and flags of every slot are reset.
   * - Fetch slots, fill response register
     - Miss path: fill responses are taken one at a time into a 256-bit register.
     - It is the port register of the fill response.
   * - Fetch slots, fetch issue
     - Miss path: a slot's fields and then the address sums are registered before the request register.
     - These are pipeline registers.
   * - Fetch slots, stage-2 lookups
     - Miss path: the stage-2 lookups of the fetch slots and the merge search on their results.
     - These are pipeline registers.
   * - Fetch slots, installs, probes and completion
     - Fills (the probe and write of an ST or CD install) and Merging (one slot completes in a cycle).
     - These are pipeline registers.
   * - Key store read ports
     - Order rules: the ingress key store holds the 36-bit key of each staging slot. A replay reads it for the
       error log of causes 5 and 6, a dropped waiting record for causes 1 to 4, and a record that waits for a slot
       for its second lookup.
     - The key store, 4,608 flops of the ingress unit, is written when a message enters stage 1 and read at two
       slots in the same cycle, while the one read port of the staging buffer serves the write master. In register
       files it would take two more macros, one for each read port.

The RTL of the miss tracker and the fetch slots holds no structure outside these functions. Across the block,
synthesis removes 25 register bits as unused, so they take no cells. Most are bits of wider registers that no reader
uses, among them seven bits of the fill response register and the eighth bit of the cache sweep's counter. One is a
whole register, the done flag of the memory BIST, whose output is left open at the top level.

Area
~~~~

The outline was sized from the synthesized netlist of that time, and it is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Macros: 2 x 87.8 + 3 x 1,404.5 + 2 x 361.2 + 68.1 + 2 x 234.1 + 2 x 280.9
     - 6,210
   * - Standard cells of that netlist
     - 12,459
   * - Scan flops in place of plain flops
     - 1,458
   * - Clock trees and repair, 11% of the cells with scan, as the first routed run added
     - 1,531
   * - Tap cells
     - 223
   * - Cells and macros
     - 21,881
   * - Core at 56%: 21,881 / 0.56
     - 39,073
   * - Core of the outline, 227.124 x 172.26 um, rounded up to whole sites and rows at 1.32:1
     - 39,124

The first estimate, 7,500 um2 of cells, gave a core of 180 x 136 um, and the macro places were first set on it. The
trial netlist with 16 fetch slots then gave a core of 236.682 x 179.55 um with 15% for the trees and repair, and the
first routed run on it reached only 51.6%, because the trees and repair added 11%. The outline was then sized again
from that run. On the outline, the routed block reaches the utilization given in the run record "Routed runs".

The netlist of the tables above has 12,414.5 um2 of standard cells, 44.5 um2 less. With the same scan, tree and
tap figures it gives a core of 38,985 um2 at 56%, 0.4% below that of the outline, so the outline stands.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Term at SS
     - Between flops (ps)
     - Into a SRAM pin (ps)
   * - Clock period
     - 909
     - 909
   * - Setup uncertainty
     - -30
     - -30
   * - Scan flop clock to output
     - about -70
     - about -70
   * - Setup at the endpoint
     - about -40 (scan flop)
     - -50 (SRAM, estimate)
   * - SRAM clock pin clocked early
     -
     - -60
   * - 5% OCV on the data path and the unshared clock paths
     - about -80
     - about -80
   * - Logic
     - about 690
     - about 620

The table gives release 3.0's terms at 0.909 ns. Releases 1.0 to 2.1 ran at 1.0 ns, with 91 ps more logic in each column
(about 780 and 710 ps). The stage-2 compare and select into ``u_s2_data`` must fit the 620 ps. The SRAMs' 50 ps hold
would need buffers on 1,257 macro input pins, so the SRAM clock pins are clocked about 60 ps ahead of the registers that
drive them. That turns the hold requirement into margin, and costs the 60 ps in the table on the paths into the SRAMs.

Hold buffers, counted over both modes, must stay under 8% of the cell area, about 1,260 um2 at the 15,700 um2 that
the outline leaves for cells at 56%. SLVT cells must make up at most 35% of the instances.

At placement the worst setup slack should be no worse than -45 ps, about 5% of the period, to leave room for the
clock tree. The placement with eight fetch slots and the RTL timing fixes (run record "Placement after the RTL timing
fixes") was timed with ideal clocks at SS and a 1.0 ns period.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack (ps)
     - TNS (ps)
     - Worst hold slack (ps)
   * - ``func``
     - -6.0
     - -6.0 (1 endpoint)
     - +32.4
   * - ``shift``
     - +1,580.5
     - 0
     - +32.4
   * - ``capture``
     - +4,614.3
     - 0
     - +32.4

The trial placement with 16 fetch slots had missed by 240.6 ps, and the placement with eight by 191.4 ps. The
failing paths were the staging slot pool's 128-way search, the fetch slots' address sum, the order check's VMID
search and the ingress readies. The pool now keeps a register of the groups that hold a free slot, the address
operands are selected ahead of a split add, the VMID search has a register of its own, and the readies come from
registered credit. The one endpoint left is the second read port of the key store in the miss tracker.
