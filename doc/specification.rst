Specification
=============

Balustrade-GQR is a system-MMU guest queue router. It takes device messages on two ingress ports, looks each one up
in a stream-table (ST) cache and a context-descriptor (CD) cache, and writes it through an AXI4 write master into one
of 64 guest queues in memory. Descriptors that miss are fetched over a fill port by a miss tracker, while messages of
other guests that hit go on. Software controls the block through a register port on its own 200 MHz clock. The server
processor carries eight copies, one for each I/O root-complex group, so area counts.

The block is hardened flat as one sign-off level, ``gqr``, whose top module is ``gqr_top``. It is built in ASAP7 for
a 1.0 GHz core clock at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and registers is specified in
the Interface chapter, and this chapter does not repeat it.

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
     - 0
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
     - 2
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
round-robin picker (``gqr_pick``).

``MISS_ENTRIES`` is 16. It moves the size of the block more than any other parameter, and values from 8 to 24 are
allowed. Miss throughput follows from it as ``MISS_ENTRIES`` fetches per fill latency.

Clock multiplexers, clock gates, synchronizers and every SRAM sit behind wrappers. ``gqr_clock_mux`` selects a group
clock (``u_clock_mux0`` to ``u_clock_mux3``), ``gqr_clock_gate`` gates a clock and takes ``scan_en`` on its test
enable, ``gqr_sync`` is a two-flop synchronizer, and ``gqr_reset_sync`` synchronizes a reset port
(``u_core_reset`` on ``clk``, ``u_reg_reset`` on ``reg_clk``). Each macro type has its own SRAM wrapper, which holds
the BIST multiplexer, the test gating of the enables, the output register and the scan observe and bypass logic.
The macro inside each wrapper is named ``u_macro``.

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

The platform's views charge 1.345 pJ on every rising and falling clock edge whether or not the memory is enabled. That
is 2.69 mW a clock pin at 1 GHz and 43 mW for the 16 clock pins, against 1.5 mW for a memory enabled every cycle and
leakage alone for an idle one. The build therefore makes run-time copies of the six views, outside the repository, with
the clock-pin energy removed and the timing unchanged. The flow and sign-off read these copies. The functional power run
adds 1.5 mW for every memory, because its workload reads every cache each cycle, and the shift run adds nothing.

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

Cycle 0 is the cycle in which a message is taken into a port's skid buffer (valid and ready high). Edge n is the
rising edge of ``clk`` that starts cycle n. A message that hits, with nothing else contending, presents its write
address (``axi_awvalid`` high) in cycle 11, one cycle inside the limit of 12.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Memory edges
   * - 1
     - The op arbiter picks one operation. A message takes a staging slot, its payload goes to the staging buffer and
       its key to the key store, and the ST and CD set indexes are formed.
     - ``u_stg*`` written at edge 2
   * - 2
     - Tag address and enable driven from the stage-2 register
     - ``u_st_tag*`` and ``u_cd_tag*`` sampled at edge 3
   * - 3
     - Tag output from the macros
     - Tag outputs registered at edge 4
   * - 4
     - Four-way compares on the registered tags, hit way, data address formed in the same cycle
     - ``u_st_data`` and ``u_cd_data*`` sampled at edge 5
   * - 5
     - Data output from the macros
     - Data outputs registered at edge 6
   * - 6
     - VMID, bases and queue number taken from the registered data, order check, merge with a fetch slot
     - The operation enters stage 7 at edge 7
   * - 7
     - Queue-state address driven from the stage-7 register
     - ``u_qs*`` sampled at edge 8
   * - 8
     - Queue-state output from the macros
     - Queue state registered at edge 9
   * - 9
     - Bypass from the two operations ahead, queue checks (disabled, VMID, full), write address, write-back
     - ``u_qs*`` written at edge 10
   * - 10
     - Write request to the write master
     -
   * - 11
     - ``axi_awvalid`` high with the address
     -

Every SRAM output is registered before any compare. The stage-4 path from the registered tags through the compare
and way select into the data macros' address pins ends at a SRAM pin, so it has the 710 ps budget. The payload is
written into the staging buffer once, and only its slot number travels with the lookup. Each message becomes one
single-beat write of 16 bytes, with ``axi_awid`` equal to the queue number so that the responses of one queue return
in order, as the Interface chapter gives.

Queue-state bypass
~~~~~~~~~~~~~~~~~~

A message reads its queue's state with the address sampled at edge R and writes it back at edge W, here R = 8 and
W = 10. A message d cycles ahead writes back at edge W - d of the later message's cycles. The read misses that write
when W - d is not earlier than R, because a register file returns the old word when a read and a write of one
address share an edge. The read therefore misses the write-backs of the W - R operations ahead of it, two in this
table, and stage 9 takes the state from the registers of stages 10 and 11, the nearer first. The depth follows from
the edges, so a stage added between R and W adds one to it. The bench sends messages to one queue spaced 1, 2, 3 and
4 cycles apart to cover every case.

Stall
~~~~~

Back-pressure on AW or W stalls the hit pipeline as a whole. The queue writer derives ``stall`` from its own
registered state, so it leaves a flop. The front stages hold on ``stall`` and also for one cycle on ``replay_go``,
when a waiting message takes stage 7 (see Replay). While the front holds, no stage of cycles 1 to 6 advances, stage 1
takes nothing, the SRAM enables of stages 2 and 4 are low and the wrappers keep their registered outputs. Stage 7
holds only on ``stall``. Ingress stops once its skid buffers are full. A stall moves no message, so the credit rule
of the order check is unchanged by it.

Miss path
---------

A lookup can need up to three fetches, one after another.

1. The ST entry, at the ST base plus the stream ID times 16.
2. The stage-2 entry for the CD's guest-physical address, since the CD table pointer is guest-physical.
3. The CD itself, at the physical address that the stage-2 entry gives.

The miss tracker has ``MISS_ENTRIES`` fetch slots. Each slot serves one key (SID and SSID), walks it through the ST,
stage-2 and CD steps that it needs, and holds the VMID, S2BASE, CDPTR, ``IPA[47:4]`` and PPN as they become known. A
slot has at most one fetch outstanding, and ``fill_req_id`` is its number. Each fetch is one fill request and one
256-bit response, from which the descriptor is taken at the offset recorded when the request left. Fill responses
are taken one at a time into a 256-bit register, and ``fill_rsp_ready`` comes from a flop.

The stage-2 cache is looked up only on this path. Its 32 comparators of about 52 bits each take one key, which is
registered once for each group of entries to split the fan-out, and the compare and select drive the address of
``u_s2_data`` in the same cycle, within the 710 ps budget.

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

A message ahead of the write therefore reads the old tags and the old data, and a message behind it the new tags
and the new data, never a tag of one and the data of another. The slot that fetched the descriptor stays matchable
until the write reaches stage 6, so a message that read the set before the new tag was written finds the slot and
joins it, and every later message hits. No fill installs a descriptor that its probe found present, so no two ways
ever match one key. Each cache has one fill in the pipeline at a time. The next probe may follow a write at once,
so a fill takes two slots and at least four cycles. A stage-2 fill compares and writes in one cycle, so it cannot
install a second copy either.

Order rules
~~~~~~~~~~~

Messages of one queue are written in the order in which the arbiter takes them, and hits of other guests pass
misses. Waiting messages are kept apart from the fetch slots, so a guest whose messages wait holds no more slots than
it has fetches. A waiting message keeps its payload in its staging slot, and its record is indexed by that slot, so
the ingress credit for a staging slot also reserves the record. The 36-bit key of each slot is kept in the key store
of the ingress unit. A record holds its list, its state (ready, waiting on a slot, needing a slot, or dropped with a
cause), the VMID and queue number once known, and its place in its list. The records sit in lists kept in arrival
order, one for each VMID that has a waiting message and one, the unknown list, for messages whose VMID is not known
yet. The rules that keep the order are these.

1. A message that misses in the ST cache joins the unknown list. A message that misses in the CD cache or needs a
   stage-2 fetch joins its VMID's list.
2. A message that hits joins its VMID's list when that list is not empty or when the unknown list is not empty.
   Otherwise it goes on to the queue writer.
3. When the ST entry of a message on the unknown list returns, the message moves to its VMID's list, ahead of every
   message of that VMID that arrived after it.
4. The head of a list leaves when its descriptors are known and no message that arrived before it is on the unknown
   list. A message that hits while an ST miss waits ahead of it is therefore held in its VMID's list until the ST
   miss has moved ahead of it.
5. A message that leaves re-enters the pipeline with the VMID and queue number that its slot returned, and is not
   looked up again. An eviction between the fill and the re-entry therefore cannot make it miss a second time, and
   it keeps its place.
6. Ingress accepts a message only when a staging slot, and with it a wait record, is reserved for it and for every
   message already between acceptance and the order check. The pipeline then never stalls behind the order check.
7. A queue belongs to the one VMID that software writes with the queue's base. A message whose CD names a queue of
   another VMID is dropped and logged.

An ST miss therefore orders every later message behind it until its ST entry returns, because its guest is not known
yet. Hits of other guests pass misses until the staging buffer is full.

Replay
~~~~~~

A message that leaves its list enters stage 7 directly, with its staging slot, VMID and queue number. The miss
tracker raises ``replay_go`` from a flop, and in that cycle the front stages 1 to 6 hold while stage 7 takes the
replay. A replay therefore goes ahead of every operation in the front stages, and a steady stream of hits cannot
starve it.

Drops and invalidation
~~~~~~~~~~~~~~~~~~~~~~

A message for a full queue is dropped, and the queue's overflow flag and drop counter are set. A message whose
descriptors are invalid, or whose fill returns an error, is dropped and logged. Invalid and failed descriptors are
not cached. A message dropped in the lookup or by the miss tracker frees its staging slot through the queue writer,
which counts and logs it.

Cache invalidation (all, by stream, by stream and substream, stage-2 by VMID) is a register command. Ingress ready
falls at once. The sweep then waits until the front and the back have both been idle on two cycles in a row, which
means that every earlier message has been written or dropped, no slot is busy and no fetch is outstanding. Only then
are the selected entries removed.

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

The command is acknowledged when the sweep ends, and ingress reopens once the request falls. Fetches outstanding
when the command arrives are used by the messages that wait on them and removed with the rest, so no message uses an
old descriptor after the acknowledge and no fetch from before the command installs one.

After a core reset and after the memory test the sweep writes zero into every ST and CD tag word (128 operations,
with the ST words written for indexes below 64) and clears the stage-2 valid bits, which takes about 130 cycles.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register side. Both are active low and asynchronous at the ports.
Each goes through a two-flop synchronizer of its own clock and is then used as a synchronous reset, because no ASAP7
scan flop has an asynchronous reset. A reset takes effect within three cycles of its clock after the port falls and
ends two to three cycles after it rises. With ``test_mode`` high the synchronizer outputs are replaced by the ports.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The pipeline, the wait lists, the fetch slots, the staging buffer, the error log, the counters and every core
       register are reset. After the reset ends the core clears the three caches and the state of all 64 queues,
       which takes at most 200 cycles, and the ports stay closed until then. The register side keeps running. A
       register access in progress is held by the register side, issued again once the core is ready, carried out
       on the reset state and acknowledged.
   * - ``reg_rst_n`` alone
     - The register side is reset and ``reg_ack`` falls. The core keeps running, and a core access in progress
       finishes there, but its acknowledge is discarded. The register side raises no new request until the core
       shows that no access is in progress, so a late acknowledge is never taken for a new access.
   * - Both
     - The whole block is reset, and the core initializes as after ``rst_n``.

``rst_n`` is also the reset of every core-clock interface (ingress, fill and AXI), so the neighbour on each of them is
reset with the core, as AXI requires of ARESETn. Transfers in flight at a core reset are abandoned on both sides, and
nothing issued before the reset is answered after it. No port accepts a transfer while the logic behind it is in
reset or initializing. The bench tests each reset alone in mid-traffic and an access in the first cycle after each
reset ends.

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
     - 1.000 ns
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

Every clock has a 50% duty cycle, 30 ps of setup uncertainty and 8 ps of hold uncertainty. Timing uses 5% OCV on
cells and nets and 10% on the SRAMs, whose views are typical only. Setup and hold are met in every mode at SS, and
hold also at FF.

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
``-ignore_clock_latency`` and has its hold check cut by a hold-only false path.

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
     - Flops (estimate)
     - Share (estimate)
   * - 0
     - ``scan_clk0``
     - 0
     - Ingress, ST cache, CD cache and their seven SRAM wrappers
     - 2,600
     - 25%
   * - 1
     - ``scan_clk1``
     - 2.5 ns
     - Stage-2 cache and its SRAM wrapper, memory BIST, write master
     - 2,450
     - 23%
   * - 2
     - ``scan_clk2``
     - 5.0 ns
     - Miss tracker
     - 2,400
     - 23%
   * - 3
     - ``scan_clk3``
     - 7.5 ns
     - Queue writer and its four register-file wrappers, register file, ``clk`` side of the register port, core
       reset synchronizer
     - 3,000
     - 29%
   * - ``reg_clk``
     - ``reg_clk``
     - 7.5 ns
     - ``reg_clk`` side of the register port, register reset synchronizer
     -
     -

Each group must hold 20% to 30% of the scan flops. The flop counts are the budget's, with the SRAM wrappers' flops
left out, and the miss tracker's count moves most with ``MISS_ENTRIES``.

Chains
~~~~~~

The chains are stitched after global placement. Every scan flop is ordered by group (0, 1, 2, 3, then the
``reg_clk`` flops) and by placement within a group, and the list is cut into 16 chains whose lengths differ by at
most one flop. The longest chain sets the shift time of a pattern (E0-286 "VLSI Test", Indian Institute of Science,
lecture 1, section "Scan Pattern"), and the limit is 2%, so the one-flop rule meets it with room to spare.

A chain that passes from group g to group g + 1, or from group 3 to the ``reg_clk`` flops, does so through one
lockup latch (``DLLx1``), open while the launching clock is low. Group g + 1 rises 2.5 ns after group g, so without
the latch it would capture the bit that group g has just launched. The latch is closed from group g's rising edge
to its falling edge at 5.0 ns, so group g + 1 captures the old bit, and the latch opens 2.5 ns after that capture.
At the crossing into the ``reg_clk`` flops, which rise with ``scan_clk3``, the latch gives half a period of hold
margin. No chain passes from a later group to an earlier one. Because each group holds more than one chain's length,
a chain crosses at most one group boundary, and the block has at most four lockup latches. A latch adds no shift
cycle. No chain ends on the first stage of a synchronizer, so that a first stage drives only its second stage.

The ASAP7 scan flop has only an inverted output, so a chain inverts its data once for each flop it passes. The chain
description records each chain's polarity with its cell order.

Memories in test
~~~~~~~~~~~~~~~~

While ``scan_en`` is high every SRAM's chip and write enables are held off, so shift neither writes nor reads a
memory. While ``test_mode`` is high every SRAM input bit reaches a scan flop, the wrapper's output register captures
a bypass value instead of the macro's output, and the logic fed by a SRAM is driven from those scan flops. The
memories themselves are tested by ``gqr_mbist``.

Resets in test
~~~~~~~~~~~~~~

While ``test_mode`` is high the reset synchronizers pass ``rst_n`` and ``reg_rst_n`` straight through, so the tester
controls both resets from the ports. Every reset acts through the functional data input of a flop, so a reset port
does not disturb shift.

Memory BIST
~~~~~~~~~~~

``gqr_mbist`` runs a March test over all twelve memories, one after another, and overwrites them. Software starts it
through the ``MBIST`` register with ingress disabled and the block idle, and reads a pass or fail result and a mask
of failing memories, as the Interface chapter gives. While it runs it owns every SRAM through the wrapper's BIST
multiplexer, and the units leave their enables low. When it ends the caches and queue state are initialized as after
a core reset. A bench run executes it on the final netlist.

Shift and capture sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is held high for the whole test. With every clock stopped the tester raises ``scan_en`` and shifts,
pulsing ``scan_clk0`` to ``scan_clk3`` at 0, 2.5, 5.0 and 7.5 ns and ``reg_clk`` with ``scan_clk3`` in each 10 ns
period. It then stops the clocks, lowers ``scan_en``, and captures with one pulse of ``clk`` followed 5.0 ns later by
one pulse of ``reg_clk``. The scan clocks are held low in capture and in the functional mode.

The hand-off includes the chain description. For each chain it gives the ports, the length, the groups and clocks it
passes, its lockup latches, its polarity and its cell order, and it gives the capture pulse order.

Floorplan
---------

Utilization is the area of the standard cells (taps included, fill and decap not) and macros over the core area, and
it is 56% on the routed block. The outline is a rectangle no more elongated than 1.4:1. The estimate in the budgets
below gives a core of about 180 x 136 um (1.32:1). The outline is set from the trial netlist's area and is fixed at
RTL freeze.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``cmd_*``, ``prq_*``
     - 260
   * - North
     - ``fill_*``
     - 314
   * - East
     - ``axi_*``
     - 382
   * - South
     - ``reg_*`` (``reg_clk`` and ``reg_rst_n`` included), ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 120

The block has 1,076 signal pins.

Macros
~~~~~~

Every SRAM has its pins on its west edge on M4, and the macros block M1 to M4. The tall macros stand on the south
edge in facing pairs, so that data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Macros
     - Lower left (um)
     - Orientation
     - Pins face
   * - ``u_st_data``, ``u_st_tag0`` and ``u_st_tag1`` above it
     - (32, 0), (32, 84), (32, 90)
     - R0
     - The ST logic west of them, next to ingress
   * - ``u_cd_data0``, ``u_cd_tag0`` above it
     - (64, 0), (64, 84)
     - MY
     - The CD channel, x 80.7 to 98
   * - ``u_cd_data1``, ``u_cd_tag1`` above it
     - (98, 0), (98, 84)
     - R0
     - The CD channel
   * - ``u_stg0``, ``u_stg1``, ``u_qs0``, ``u_qs1``, stacked
     - (140, 0) upwards
     - R0
     - The queue writer, x 115 to 140
   * - ``u_s2_data``
     - (110, 118)
     - R0
     - The stage-2 tags and miss tracker in the north band

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - x (um)
     - Width (um)
     - Contents
   * - ST logic
     - 0 to 32
     - 32.0
     - Ingress and the ST cache logic
   * - Between ST and CD
     - 48.7 to 64
     - 15.3
     - Feed-through and repair
   * - CD channel
     - 80.7 to 98
     - 17.3
     - The CD cache logic, facing both CD columns
   * - Queue writer
     - 114.7 to 140
     - 25.3
     - The queue writer, facing the four register files
   * - East band
     - 148.4 to 180
     - 31.6
     - The write master, under its pins

The miss tracker and the fill logic take the north band, above the macro columns (y from 105.6 um) and under the
fill pins. Every channel is at least 15 um wide so that its rows get tap cells. The 256-bit fill and write buses
cross the channels and pass over the macros on M5 to M7.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails, M5 and M6 straps that also reach
the macros' M4 power pins, M7 straps, and M8 and M9 meshes. M8 and M9 are sized for about half the stock sheet
resistance, because a sheet estimate at 1.6 W/mm2 gives about 3% drop on VSS with a stock-width mesh. The grid is
proved at placement with the router's static analysis on the bump sources, before the clock tree is built.

Supply enters from bumps at 50 um pitch over the block. The bump sites are at (25 + 50i, 25 + 50j) um from the die's
lower-left corner, VDD where i + j is even and VSS where it is odd. Each bump is a 20 um square pad on M9, and the
sign-off sources are the M9 straps of its net under that pad. Each rail's bumps are 70.7 um apart on the diagonal, and a
die corner lies 79 um from the nearest bump of one rail. Chip integration places the copies at multiples of 100 um on
the bump grid, so every copy sees this map.

Budgets
-------

Cells and flops
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
     - Flops (estimate)
   * - Ingress
     - 2,000
     - 650
   * - ST cache
     - 3,500
     - 750
   * - CD cache
     - 5,000
     - 1,200
   * - Stage-2 cache
     - 6,500
     - 1,850
   * - Miss tracker (16 fetch slots, wait lists)
     - 11,000
     - 2,400
   * - Queue writer
     - 6,000
     - 1,500
   * - Write master
     - 2,500
     - 400
   * - Register port and file
     - 5,000
     - 1,500
   * - Memory BIST
     - 2,000
     - 200
   * - SRAM wrappers and test
     - 5,000
     - 300
   * - Total
     - 48,500
     - 10,750

The block is planned at about 48,000 cells, and ``MISS_ENTRIES`` is the parameter that trial synthesis may move to
reach it. The limit on the synthesized count is a ceiling, not a target.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Macros: 2 x 87.8 + 3 x 1,404.5 + 2 x 361.2 + 68.1 + 2 x 234.1 + 2 x 280.9
     - 6,210
   * - Standard cells after scan, clock tree and repair (estimate)
     - 7,500
   * - Core at 56%: (6,210 + 7,500) / 0.56
     - 24,480

A core of 180 x 136 um gives 24,480 um2.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Term at SS
     - Between flops (ps)
     - Into a SRAM pin (ps)
   * - Clock period
     - 1,000
     - 1,000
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
     - about 780
     - about 710

The stage-2 compare and select into ``u_s2_data`` must fit the 710 ps. The SRAMs' 50 ps hold would need buffers on
1,257 macro input pins, so the SRAM clock pins are clocked about 60 ps ahead of the registers that drive them. That
turns the hold requirement into margin, and costs the 60 ps in the table on the paths into the SRAMs.

Hold buffers, counted over both modes, must stay under 8% of the cell area, about 600 um2 at the estimated area. SLVT
cells must make up at most 35% of the instances.

Chains
~~~~~~

10,750 flops in 16 chains give chains of about 672 flops. 2% of that is 13 flops, against the one flop of
difference that the stitching allows.

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop must stay within 3% per rail at 1.25 times the power of each workload. Drop is linear in current, so
sign-off holds 3% / 1.25 = 2.4% at the measured power. The functional run uses the sustained hit workload, in which
every cache reads each cycle, with every SRAM adding 1.5 mW. The shift run uses random scan data at the staggered
shift clocks with the SRAMs at leakage.

Functional power is estimated at about 40 mW, of which 18 mW is in the twelve SRAMs (12 x 1.5 mW). Over the estimated
core that is about 1.6 W/mm2. The SRAM figures are estimates, since the macros have typical views only.
