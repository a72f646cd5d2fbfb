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

The platform's views charge 1.345 pJ on every clock edge whether or not the memory is enabled. That is 2.69 mW a
clock pin at 1 GHz and 43 mW for the 16 clock pins, against 1.5 mW for a memory enabled every cycle and leakage alone
for an idle one. The build therefore makes run-time copies of the six views, outside the repository, with the
clock-pin energy removed and the timing unchanged. The flow and sign-off read these copies. The functional power run
adds 1.5 mW for every memory, because its workload reads every cache each cycle, and the shift run adds nothing.

The wrappers share one timing rule. The macro samples its enables, address and write data on the rising edge of its
clock. The wrapper's output register captures the macro's output on every edge at which ``hold`` is low. A read whose
address is presented during cycle t is therefore sampled at the edge that ends t and appears on the wrapper's output
during cycle t + 2. The macro's own output changes only on a read, so a read held by a stall survives as long as the
enable stays low, and every unit gates its enables with the stall. A register file that reads and writes one address
on the same edge returns the old word.

Hit pipeline
------------

Cycle 0 is the cycle in which a message is accepted (valid and ready high). Edge n is the rising edge of ``clk``
that ends cycle n. A message that hits, with nothing else contending, presents its write address
(``axi_awvalid`` high) by cycle 12. The stages below reach it in cycle 10, and the two spare cycles are kept for
stages that timing closure may add.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Memory access
   * - 1
     - Arbitration, staging slot taken from the free list, key and ST and CD indexes formed, payload passed to the
       staging buffer
     - ``u_stg0``, ``u_stg1`` written
   * - 2
     - ST and CD tag reads
     - ``u_st_tag*``, ``u_cd_tag*`` read, address sampled at edge 2
   * - 3
     - Tags registered
     - Tag outputs registered at edge 3
   * - 4
     - Four-way compares, way select, data addresses formed
     - ``u_st_data``, ``u_cd_data*`` address sampled at edge 4
   * - 5
     - ST and CD data reads
     - Data outputs registered at edge 5
   * - 6
     - VMID and queue number taken from the data, order check
     -
   * - 7
     - Queue-state read
     - ``u_qs*`` read, address sampled at edge 7
   * - 8
     - Queue state registered
     - Queue-state output registered at edge 8
   * - 9
     - Bypass from the two messages ahead, write address, full check, queue-state write-back
     - ``u_qs*`` written at edge 9
   * - 10
     - ``axi_awvalid`` with the address, payload read from staging for the W beat
     - ``u_stg*`` read, address sampled at edge 10

Every SRAM output is registered before any compare. The payload is written into the staging buffer once, and only
its slot number travels with the lookup. Each message becomes one single-beat write of 16 bytes, with ``axi_awid``
equal to the queue number so that the responses of one queue return in order, as the Interface chapter gives.

Queue-state bypass
~~~~~~~~~~~~~~~~~~

A message reads its queue's state with the address sampled at edge R and writes it back at edge W, here R = 7 and
W = 9. A message d cycles ahead writes back at edge W - d of the later message's frame. The read misses that write
when W - d is not earlier than R, because a register file returns the old word when a read and a write of one
address share an edge. The read therefore misses the write-backs of the W - R messages ahead of it, two in this
table, and the bypass in cycle 9 takes the state from both of them, the nearer first. The depth follows from the
edges, so any stage that timing closure adds between R and W adds one to it. The bench sends messages to one queue
spaced 1, 2, 3 and 4 cycles apart to cover every case.

Stall
~~~~~

Back-pressure on AW or W stalls the hit pipeline as a whole. The queue writer derives the stall from its own
registered state, so it leaves a flop. While it is high no stage advances, every SRAM enable is held low, SRAM
outputs stay in their output registers, and stage 1 takes nothing, so ingress stops once its skid buffers are full.
The credit rule of the order check is unchanged by a stall, since a stall moves no message.

Miss path
---------

A lookup can need up to three fetches, one after another.

1. The ST entry, at the ST base plus the stream ID times 16.
2. The stage-2 entry for the CD's guest-physical address, since the CD table pointer is guest-physical.
3. The CD itself, at the physical address that the stage-2 entry gives.

Each fetch is one fill request and one 256-bit response tagged with its fetch slot. Up to ``MISS_ENTRIES`` fetches
are in flight. A fetch for a descriptor that a slot is already fetching is merged with it and issues no request. The
stage-2 cache is looked up only on this path. Its 32 comparators of about 52 bits (VMID and ``IPA[47:12]``) take one
key, which is registered once for each group of entries to split the fan-out, and the compare and select drive the
address of ``u_s2_data`` in the same cycle.

A fill enters the lookup pipeline at stage 1 as an operation of its own and stops at stage 6. Stage 1 takes, in
order of priority, a cache initialization or invalidation step, a fill, a replayed message, a queue-register access
and a new message.

Wait lists
~~~~~~~~~~

Waiting messages are kept apart from the fetch slots, so a guest whose messages wait holds no more slots than it has
fetches. A waiting message keeps its payload in its staging slot. Its record holds the staging slot, the key, the
VMID and queue number once they are known, and its state. The records sit in lists kept in arrival order, one for
each VMID that has a waiting message and one, the unknown list, for messages whose VMID is not known yet. The 128
staging slots bound the number of waiting messages.

Order rules
~~~~~~~~~~~

Messages of one queue are written in the order in which the arbiter takes them. These rules keep that order while
hits of other guests pass misses.

1. A message that misses in the ST cache joins the unknown list. A message that misses in the CD cache or needs a
   stage-2 fetch joins its VMID's list.
2. A message that hits joins its VMID's list when that list is not empty or when the unknown list is not empty.
   Otherwise it goes on to the queue writer.
3. When the ST entry of a message on the unknown list returns, the message moves to its VMID's list, ahead of every
   message of that VMID that arrived after it.
4. The head of a list leaves when its descriptors are known and no message that arrived before it is on the unknown
   list. A message that hits while an ST miss waits ahead of it is therefore held in its VMID's list until the ST
   miss has moved ahead of it.
5. A message that leaves re-enters the pipeline with the descriptors that its fetches returned, or that a merged
   fetch returned, and is not looked up again. An eviction between the fill and the re-entry therefore cannot make
   it miss a second time, and it keeps its place. Replays enter ahead of new messages and queue-register accesses,
   so a steady stream of hits cannot starve them.
6. Ingress accepts a message only when a staging slot and a wait record are reserved for it and for every message
   already between acceptance and the order check. The pipeline then never stalls behind the order check.
7. A queue belongs to the one VMID that software writes with the queue's base. A message whose CD names a queue of
   another VMID is dropped and logged.

An ST miss therefore orders every later message behind it until its ST entry returns, because its guest is not known
yet. Hits of other guests pass misses until the staging buffer is full.

Fills and lookups on one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill can meet a message in one set in two ways. It can replace the entry that a message matched between the
message's tag read and its data read, and a second fetch of one descriptor, issued after the first fetch's slot was
freed, can install a second copy in another way. Two rules exclude both. A message reads a set's tags and data as they
were before a fill, or both as they are after it, never a tag of one and the data of another. A fill compares its
descriptor with the set and rewrites the way that already holds it instead of choosing a victim, so no two ways ever
match one key.

Drops and invalidation
~~~~~~~~~~~~~~~~~~~~~~

A message for a full queue is dropped, and the queue's overflow flag and drop counter are set. A message whose
descriptors are invalid, or whose fill returns an error, is dropped and logged. Invalid and failed descriptors are
not cached. A message dropped in the lookup or by the miss tracker frees its staging slot through the queue writer,
which counts and logs it.

Cache invalidation (all, by stream, by stream and substream, stage-2 by VMID) is a register command. It first stops
ingress and waits until every message accepted before it has its write response or has been dropped and no fetch is
outstanding. Only then are the selected entries removed, and the command is acknowledged when the sweep ends. Fetches
outstanding when the command arrives are used by the messages that wait on them and removed with the rest, so no
message uses an old descriptor after the acknowledge and no fetch from before the command installs one.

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
sign-off sources are the M9 straps of its net under that pad. Each rail's bumps are 70.7 um apart on the diagonal,
and a die corner lies 79 um from the nearest bump of one rail. Chip integration places the copies at multiples of 100 um on the bump grid, so every copy sees
this map.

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
