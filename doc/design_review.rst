Design review
=============

Findings DR-1 to DR-13 come from the design review of the architecture, made before any design work. A second review
of the architecture found the cases DR-14 to DR-17 in the miss path and the order rules. The Specification chapter carries every fix.
A review of the release 1.1 change, which discards fill responses outside the protocol, worked stray responses
through the changed sections of the specification and interface and found DR-18 to DR-25. After the check moved
behind the response register, a second review of the changed text found DR-26 to DR-30. A review of release 2.0's
floorplan plan (the Specification's section "Floorplan" and ``flow/floorplan_plan.json``) worked its cases through
the trial layout of run K (run record "Release 2.0") and found DR-31 to DR-42. Three of its cases held: every region's
density at the end of the flow stayed at or under 0.63 (the miss tracker's region was at 0.60 when placed, the
placer's target density), the stage-2 lookup met its 710 ps budget with +126.5 ps over 18 um, and the hold buffers
took 2.55% of the cell area, none on the links where a chain changes group. A review of release 2.1's ECO plan (run
record "Release 2.1", section "ECO plan") worked reset, CTRL writes while writes are in flight and during a memory
test, the two spare flops in shift and capture, the read-back across the ``reg_clk`` crossing, hold at FF and slew
and delay at SS on the layout that the ECO built, and found DR-43 to DR-45. ``order_messages`` and
``order_pipeline`` are the Murphi models that ``make model`` runs, each also with one rule
removed at a time.

A review of release 3.0, the 1.1 GHz speed grade of release 2.1, worked resets of each domain in mid-traffic with
``clk`` at 0.909 ns against ``reg_clk`` at 5 ns, the register crossing at that ratio of 5.5 cycle by cycle, the shift
groups of the flops new since release 2.0, the port budgets with 91 ps less inside the block, and the hit pipeline,
and found DR-46 to DR-48. These cases held. Every bench run but ``+test=errors +stray`` passed at 0.909 ns in the
sign-off command's bench check, ``+test=resets`` among them, with a hit latency of 11 cycles and 1.0 message a cycle.
No RTL path was re-pipelined. The held fields of the register crossing were taken correctly with a 1.0 ns delay on
them at 0.909 ns, and taken wrongly only below 0.5 ns. In the layout that the flow built from commit ``cc05185``,
whose RTL, flow and constraints are those of ``4cc84c4`` but for one comment, SECURE (``u_reg_core``) and the second
register-file spare flop are in shift group 3, and ``write_secure`` and the second write-master spare flop in group 1,
all on ``clk`` in the functional mode. The 16 chains change group four times, each time through one lockup latch on
the launching group's clock. On the same layout every port group met setup and hold at SS and FF with the flow's
extraction. The least setup slack at SS was +37.3 ps from ``axi_wready``, +49.6 ps from ``fill_rsp_id`` and +64.1 ps
from ``prq_valid``, against the release goal of +20 ps (``make review-port-timing``). The register port's budget is on
``reg_clk``, which did not change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The order check sits in cycle 6, and ingress stopped only when the miss tracker was full. Up to six messages
       accepted after the last free entry reached the check with nowhere to wait, and were dropped, reordered or
       left the pipeline hung.
     - Blocker
     - Fixed. Ingress accepts a message only when a staging slot and a wait record are reserved for it and for every
       message between acceptance and the order check, so the pipeline never stalls behind the check.
     - ``+test=miss``, which fills the waiting capacity at one message a cycle behind an ST miss and checks order
       and loss, and ``order_messages``, which reaches every staging slot taken before the order check.
   * - DR-2
     - ``rst_n`` alone in mid-traffic. An AW accepted before the reset, whose W beat waits on ``axi_wready``, is
       abandoned, the next message's W beat completes it in another guest's queue, and a stale fill response on a
       reused fetch slot installs a wrong ST entry.
     - Blocker
     - Fixed. ``rst_n`` is the reset of every core-clock interface, so each neighbour is reset with the core as
       ARESETn requires, and nothing issued before a reset is answered after it.
     - ``+test=resets``, which pulses ``rst_n`` while ``axi_wready`` is held low after an AW and while fills are
       outstanding, with the neighbour models reset by it, and makes an access in the first cycle after the reset.
   * - DR-3
     - Hits held behind one guest's miss took miss-tracker entries. Fifteen hits of guest A filled the tracker,
       stopped guest B and left one fetch in flight instead of 16.
     - Major
     - Fixed. Fetch slots and waiting messages are kept apart, and the waiting records are bounded by the 128
       staging slots.
     - ``+test=miss``, in which guest A misses while the other guests hit, reporting their throughput and the
       fetches in flight, and which measures miss throughput at a stated fill latency.
   * - DR-4
     - The platform's SRAM views charge 1.345 pJ on every clock edge without an enable condition. That adds 43 mW
       for the 16 clock pins at 1 GHz to the 18 mW of macro power, and 4.3 mW in shift where leakage is expected.
     - Major
     - Fixed. The build uses run-time copies of the six views without the clock-pin energy, and adds 1.5 mW a
       memory in the functional power run only.
     - The sign-off power figures on the final layout: 46.0 mW in the ``func`` workload with the 18 mW added for the
       SRAMs, and 14.4 mW in shift (run record "Sign-off of the final layout").
   * - DR-5
     - ``reg_rst_n`` during a long core access (invalidate all). The register side restarts, raises a request for a
       new write and takes the late acknowledge of the old access, so the new write is acknowledged but never done.
     - Major
     - Fixed. After ``reg_rst_n`` the register side takes no request until the core shows neither acknowledge nor
       busy on two samples, with its synchronizers reset to one, which holds while ``clk`` runs at least twice as
       fast as ``reg_clk``.
     - ``+test=resets``, which pulses ``reg_rst_n`` during an invalidation of all, writes a queue register in the
       first cycle after the reset and reads it back.
   * - DR-6
     - In capture ``clk`` and ``reg_clk`` rose together with hold cut on their crossings, so about 65 crossing bits
       could take the value launched by the same pulse and the test patterns would miscompare.
     - Major
     - Fixed. In capture ``reg_clk`` rises 5.0 ns after ``clk``, and the integration notes give the test controller
       that pulse order.
     - The ``capture`` mode's constraints as read by sign-off.
   * - DR-7
     - With the checkerboard bump map each rail's bumps are 70.7 um apart and a die corner is 79 um from a VSS
       bump. A sheet estimate at 1.6 W/mm2 gives about 3.0% on VSS with a stock mesh, over the 2.4% limit.
     - Major
     - Fixed. M8 and M9 are sized for about half the stock sheet resistance, the grid is proved at placement with
       the router's static analysis on the bump sources, and copies are placed at 100 um multiples so that each
       sees the same map.
     - The static drop at placement in the run record "Trial synthesis and placement", and the sign-off IR check
       on the final layout: 0.76% on VDD and 0.74% on VSS in the functional workload, 0.15% and 0.14% in shift
       (run record "Sign-off of the final layout").
   * - DR-8
     - The cell-count limit of 96,000 lets the size check pass up to 144,000 cells, three times the requirement.
     - Major
     - No change to the limit, which is a ceiling on the synthesized count. The first estimate of 48,000 cells was
       not reached with ``MISS_ENTRIES`` at its smallest value of 8. The planned size is now the synthesized count,
       80,815 cells with 20,001 registers, with the miss tracker's structures given and the reason each is held in
       flops.
     - The unit table and the miss tracker's structure table in the specification, section "Budgets", printed by
       ``scripts/synth_counts.py`` from the synthesized netlist.
   * - DR-9
     - The architecture allowed about 900 ps of logic a cycle. After clock to output, setup, uncertainty and OCV
       about 780 ps remain, and about 710 ps for a stage that ends at a SRAM pin.
     - Minor
     - Fixed. The budget is restated, and the stage-2 compare and select must fit the 710 ps.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty (``make place-timing``), recorded in the
       run record "Trial synthesis and placement", and the sign-off slack of the final layout, +32.4 ps of setup
       in the ``func`` mode at SS.
   * - DR-10
     - The first shift groups gave group 0 about 14% and group 3 about 31% of the flops, outside the 20% to 30%
       range.
     - Minor
     - Fixed. The groups are ingress with the ST and CD caches, the stage-2 cache with BIST and the write master,
       the miss tracker, and the queue writer with the register file.
     - The group shares that ``make check-floorplan`` checks in CI. The trial placement failed it, and the groups
       were then rebalanced as the specification's shift-group table gives.
   * - DR-11
     - The 550 ps input budget on ``axi_*`` is stated in the requirements for outputs only.
     - Minor
     - No change. The reason for it, a far fabric port, applies to the ready and response inputs as well, and the
       write master registers them at the port.
     - The sign-off constraint check and the slack on the ``axi_*`` inputs.
   * - DR-12
     - The stage table left the SRAM edges open. Read as the rest of the architecture needs it, a queue-state read
       could miss three pending write-backs while the bypass covered two. With three queues in rotation, message 3
       of queue 0 reads the index that message 0 writes on the same edge and overwrites its entry.
     - Major
     - Fixed. Each SRAM's read and write edges are stated. The queue-state read at the end of cycle 7 misses the
       write-backs of the two operations ahead, and the bypass takes them from the stage-10 and stage-11 state
       registers.
     - ``+test=spacing``, with messages to one queue spaced 1 to 8 cycles apart, among other queues and under write
       back-pressure, and ``order_pipeline``, which fails with a bypass of depth 1.
   * - DR-13
     - The pipeline had no stall, so ``axi_awready`` or ``axi_wready`` held low in cycle 10 left a message with
       nowhere to go after its queue index had been written back.
     - Major
     - Fixed. AW or W back-pressure fills the write master's three-entry buffer, and a registered stall then holds
       the whole hit pipeline with SRAM outputs in their registers, and ingress stops.
     - ``+test=backpressure``, with long and random ``axi_awready`` and ``axi_wready`` back-pressure, checking
       order, loss and the producer index, and ``order_pipeline``, in which a stall is a gap between edges.
   * - DR-14
     - A fill replaces the entry that a message matched between the message's tag read and its data read, so the
       message takes another descriptor's data. A fetch issued after an earlier fetch of the same descriptor has
       freed its slot installs a second copy, and two ways match one key.
     - Blocker
     - Fixed. A fill is a probe and a write in the pipeline. The write changes tags and data on the edges at which a
       message reads them, the fetching slot stays matchable until the write reaches stage 6, and no fill installs a
       descriptor that its probe found present.
     - ``+test=review``, which lands a fill for another CD of the set at every offset from 6 cycles before to 8
       after a hit, and ``order_pipeline``, which fails without the fill's pipeline operations or without both the
       probe and the matchable slot.
   * - DR-15
     - A message misses in the ST cache and waits on the unknown list. A later message of the same queue hits, joins
       its VMID's list as the first entry, and leaves at once because its descriptors are known, so it is written
       first.
     - Blocker
     - Fixed. While the unknown list holds a message, every later message joins its tail, and only its head
       leaves, to the tail of its VMID's list once the ST entry has returned. A later message of the same guest
       therefore always follows the ST miss.
     - ``+test=review``, with an ST miss followed by a hit of the same queue, of the same guest's other queue and of
       another guest, and ``order_messages``, which fails when later messages do not join the unknown list.
   * - DR-16
     - A replayed message misses again because its descriptor was evicted after the fill. It then either joins the
       tail of its list behind later messages of its queue, or misses on every replay under eviction pressure and
       never completes.
     - Major
     - Fixed. The fetch slot keeps each descriptor as it returns, and a replay carries the VMID and queue number into
       stage 7 without a second lookup, ahead of every operation in the front stages.
     - ``+test=review``, in which a waiting message's fill returns while other guests hit every cycle, and both
       models, which fail when a replay enters after the order check or outside stage 7.
   * - DR-17
     - An invalidation removes its entries and is acknowledged while messages already past the lookup still carry
       the old descriptors, and a fill outstanding at the command installs an old descriptor after the sweep.
     - Major
     - Fixed. An invalidation stops ingress and waits until every accepted message has its write response or has
       been dropped and no fetch is outstanding, then sweeps, and is acknowledged after the sweep.
     - ``+test=review``, with an invalidation by stream while a message of the stream waits on its CD,
       ``+test=errors``, with each kind of invalidation written while fetches are outstanding, and
       ``order_messages``, which fails without the drain, without the write responses in it, or with the sweep
       first.
   * - DR-18
     - A stray response with the id of a slot whose request waits on ``fill_req_ready`` is offered while
       ``fill_rsp_ready`` is low. The request is taken before the response is, so the text that judged a response
       when offered and the text that judged it when taken gave different outcomes, and one of them installs
       another stream's line.
     - Major
     - Fixed in the text. A response is judged in the cycle in which it is taken, and such a response is used as
       the slot's response. The integration notes list it among the responses that the flag cannot tell apart.
     - ``+test=errors +stray``, which offers a response for a slot whose request waits and holds it until the
       request is taken.
   * - DR-19
     - The flag was said to be set "in the cycle after" the handshake. Read as taking effect one cycle later, a
       responder that answers in the next cycle has its response discarded and the slot waits for ever.
     - Major
     - Fixed in the text. The flag reads 1 from the cycle after the handshake, and a response in the handshake cycle
       itself is unexpected.
     - ``+test=errors +stray``, with responses in the cycle after their request and one in the handshake cycle.
   * - DR-20
     - A response to a request made before a core reset, or a misrouted response, that names a slot with a request
       outstanding is used. The text promised that such responses are dropped.
     - Minor
     - Fixed in the text. The specification drops a late response only while its slot has no request outstanding,
       and the integration notes state that any response naming an outstanding slot is used.
     - ``+test=errors +stray``, with a response from before ``rst_n`` to a slot that has no request outstanding.
   * - DR-21
     - A second response used by the slot's next request displaces that request's response, which the next
       request then uses, down the slot's ST, stage-2 and CD fetches. The text said the displaced response is
       discarded, and did not say that a response from before an ``INV`` can then install a descriptor after it.
     - Minor
     - Fixed in the text (Interface, "Requests that meet", and the integration notes' known limits).
     - ``+test=errors +stray`` sends second responses before the slot is reused and checks that they are
       discarded. The displacement after reuse is a known limit and is not tested.
   * - DR-22
     - A stray response and a write response error taken in one cycle reach the log in cycles that the text did
       not give, so the logged cause could not be predicted.
     - Minor
     - Fixed. Both reach the log three cycles after they are taken, and the write response error is logged first.
     - ``+test=errors +stray``, with the two taken one cycle apart in each order and in one cycle.
   * - DR-23
     - A write to ``ERR_LOG0`` and an error that reach the log in one cycle had no stated outcome.
     - Minor
     - Fixed in the text: the log is cleared and then takes the error.
     - ``+test=errors +stray``, which clears the log in the cycle in which a stray event reaches it.
   * - DR-24
     - The specification and the interface gave ``fill_rsp_ready`` differently during the initialization after a
       memory test, so a stray offered then was either taken at once or held.
     - Minor
     - Fixed in the text: ``fill_rsp_ready`` is low while the block initializes, and a response waits.
     - ``+test=errors +stray``, with a stray offered during the initialization after a memory test.
   * - DR-25
     - The message order model had no rule for unexpected responses, and one that offered any id would stop at
       the known limits above.
     - Minor
     - Fixed. ``order_messages`` sends responses to free slots, to slots with no request outstanding and with ids
       of ``MISS_ENTRIES`` or more, and checks that nothing changes. Responses that name an outstanding slot are
       left out as the known limit.
     - ``make model``, with the two runs that drop the id check or the flag check each stopping at that check.
   * - DR-26
     - The text registered the known flag from the flags of the take cycle, cleared the flag in the next cycle and
       gave a timing reason against the selection at the port. Built behind the register from the live flags, every
       expected response would be judged unknown and its slot would hang; built from the live flags with a late
       clear, a stray taken in its slot's handshake cycle would be used.
     - Major
     - Fixed in the text. The known flag is a flop loaded at the take from the id and the flags of that cycle, and
       the take clears the flag of the slot that all five id bits name. The timing reason now names the valid and
       ready flops, which the selection missed, and not the known flag, which meets.
     - ``+test=errors +stray``, with responses in the cycle after their request's handshake, responses that wait
       for the pipeline, and a stray in its slot's handshake cycle; the ECO's sign-off slack on the known flag.
   * - DR-27
     - The change request asks that the fill port never stall on a stray response. A stray holds
       ``fill_rsp_ready`` low for one cycle, so an expected response offered in that cycle waits one cycle.
     - Minor
     - Not met as written, stated as a known limit with its reason (the first form, which kept the port ready,
       missed setup by up to 437 ps on the ECO layout). The port keeps its rate of one response every two cycles.
     - ``+test=errors +stray``, which sends strays back to back and checks one taken every two cycles.
   * - DR-28
     - What clears a flag was not stated for an id of ``MISS_ENTRIES`` or more. A clear by the id's three low bits
       would drop a busy slot's flag on a stray with id 9, and the slot's own response would then be discarded.
     - Minor
     - Fixed in the text: the take clears only the flag of the slot that all five id bits name.
     - ``+test=errors +stray``, which sends ids 8 to 31 in mid-traffic while misses are outstanding and checks every
       message written, and the mutant that drops the id compare.
   * - DR-29
     - "High again two cycles after a stray" contradicted ``fill_rsp_ready`` low during the initialization after a
       core reset, and ``fill_rsp_ready`` during a memory test was not stated.
     - Minor
     - Fixed in the text: high again unless a core reset or a memory test has begun, and low from the start of a
       memory test until the initialization after it ends.
     - ``+test=errors +stray``, with ``rst_n`` in the cycle after a stray and a stray offered around a memory test.
   * - DR-30
     - The log order of cause 8 against causes 1 to 6, and the outcome of a log clear written near an error, could
       not be set up from the ports, since their cycles depend on the pipeline and on the crossing from ``reg_clk``.
     - Minor
     - Fixed in the text: the order against causes 1 to 6 is free, and near an error VALID may read 1 or 0 after a
       clear, with ``ERR_COUNT`` counting the error either way.
     - ``+test=errors +stray``, which finds the core cycle in which a register access acts by sweeping a stray
       around a read, then checks both sides of that cycle after a write, with the count.
   * - DR-31
     - The section said that every pin had three tracks of its layer with two free between neighbours. The pin
       placer puts pins on a grid of two tracks, so 118 neighbouring pairs stood 0.096 um apart with one free track,
       and nothing checked the spacing.
     - Minor
     - Fixed in the text (two tracks at least, one free between, slots 0.178 to 1.0 um), and the floorplan check
       holds every edge to two tracks.
     - ``make check-floorplan``, and ``make check-floorplan-fault``, which moves ``prq_data[10]`` one track past
       ``cmd_data[10]`` and sees the check fail on exactly that pair.
   * - DR-32
     - The bus table gave 30 um and 230 um where the plan file gave 40 um and 280 um, run K measured 33.1 um and
       260.3 um, and the stage-2 lookup bus was given 157 bits for its 95, without its 95-bit result bus.
     - Major
     - Fixed: one set of lengths, in the file and the table, the stage-2 buses at 95 bits each way.
     - ``tests/floorplan/spec_tables.py`` in the test command, which compares the specification's bus, region and
       memory tables with the plan file; it failed on the first draft of the fix (three renamed buses and the miss
       tracker's changed area) before the text was made to agree.
   * - DR-33
     - The bus delays were derived at 0.4 ps/um with 20 ps a buffer and 800 ps a cycle. At SS an RVT BUFx4 takes
       55 ps for 60 um of M4, buses into SRAM pins have the 710 ps budget, and in run K the repair built the long
       routes at 1.0 to 2.4 ps/um (540 ps, not 90 ps, on the staging read-out).
     - Major
     - Fixed in the text: the measured costs, the 710 ps budget for buses into SRAM pins, and each long bus judged
       by its slack in the layout. No bus needs a register stage: the worst kept +156 ps in run K.
     - The review's timing of run K, and the sign-off slack of the release run (run record "Release 2.0").
   * - DR-34
     - The plan made long paths that its bus table left out: the lookup keys from ingress to the ST and CD memory
       address pins (273 um), the staging and queue-state read addresses, and the CD results to the miss tracker.
       The check counts nets, not bits.
     - Major
     - Fixed: the four buses in the table and the plan file with planned lengths, paths into SRAM pins marked,
       and the text says what the check counts. The memory test is timed as any other path.
     - ``make check-floorplan`` on the release layout, and the review's run of the check with planned lengths under
       the measured ones, which failed on exactly those buses.
   * - DR-35
     - The drop table and its memory power were release 1.x's trial placement, and the worst drop at placement,
       at the clock multiplexers before the tree, was not named. The integration notes placed the worst drop at
       ``u_st_tag1``'s old place.
     - Minor
     - Fixed in the text with run K's placement figures (1.30% VDD, 1.35% VSS at the multiplexers; 0.82% at the
       worst memory); the integration notes take the release run's figures.
     - The placement check of the release layout (``3_place_checks.rpt``) and the sign-off ir check with both
       workloads.
   * - DR-36
     - The section gave 56% for the routed block and held units to their regions without saying at which stage.
       Run K's routed block was at 56.2%, and after repair a few dozen resized cells stood outside their regions,
       up to 153 um.
     - Minor
     - Fixed in the text: 56% planned, the placed and routed figures given, and the region criteria hold the placed
       design, where repair has not yet moved cells.
     - ``make check-floorplan`` on the placed design; the floorplan report on the final layout.
   * - DR-37
     - The regions counted 0.4% of their area for spare cells, but the plan named no spare set, place, tie or
       protection, and no script placed or checked them.
     - Major
     - Fixed: ``flow/spares.tcl`` places a set of spare gates and scan flops in every region before the first
       global placement, inputs tied low, fixed and kept from repair, and the integration notes list them by
       region.
     - ``scripts/spare_cells.py`` on the final DEF, which fails when a region lacks its set or a spare its tie, and
       the sign-off checks of the release run.
   * - DR-38
     - The section put the clock multiplexers beside the clock pins and gave ``reg_clk`` the register file. The
       clock-tree step moves the multiplexers to the core's centre, and the register file runs on ``clk``.
     - Minor
     - Fixed in the text.
     - Read against the section "Clock trees" and the chain description of the release layout.
   * - DR-39
     - The reason given for moving the staging memories (ingress writes 128 bits, the write master reads a slot)
       was no difference: both move 128 bits per message.
     - Minor
     - Fixed in the text: the write ends at SRAM pins with the 710 ps budget, the read-out runs register to
       register, and the move makes the read-out and its address the long buses.
     - The bus table and the timing of the release layout.
   * - DR-40
     - The 3 um strip for port buffers was stated for regions that keep it from no pins, and the miss tracker's south
       boxes reached the core's edge under the scan and clock pins. The plan file's strip width was read by nothing.
     - Minor
     - Fixed: the miss tracker's south boxes start 3 um up, the text names the regions under pin stretches, and the
       floorplan check holds every box under a pin stretch 3 um from the core's edge.
     - ``make check-floorplan``; with run K's plan file the check failed on exactly the two south boxes.
   * - DR-41
     - Comments in ``flow/macros.tcl`` and ``flow/regions.tcl`` described the memory column and inclusive regions of
       an earlier plan.
     - Minor
     - Fixed.
     - Read against the plan file.
   * - DR-42
     - The section cited the run record "Release 2.0" for the key-store crossing and its routing markers, and no
       such record stood in ``runs/``.
     - Minor
     - Fixed: the record holds the runs that decided the floorplan, with those figures.
     - The run index lists the record.
   * - DR-43
     - With SECURE at 1, a write to ``ST_BASE_LO`` cleared SECURE one cycle later and the writes turned Non-secure,
       and with a write waiting for ``axi_awready`` ``axi_awprot`` changed under it. The plan's reset tap
       ``net7509`` is not the core reset alone: it is the inverse of (a write to word 4 taken in the idle state, or
       the reset), the hold term of ``st_base[31:4]``.
     - Major
     - Fixed: SECURE's reset tap is ``net18095``, a chain of buffers and inverters from the reset's test
       multiplexer. The taps were found by random evaluation, which had not made that write.
     - ``make eco-plan-equivalence`` and ``make eco-equivalence``, both equivalent; before the fix the sign-off
       command's equiv and rtl checks failed on the registers that read SECURE (``access_err``,
       ``access_rdata[1]``, ``axi_awprot[1]``).
   * - DR-44
     - The plan said that each tap was proved by the equivalence proof of the table, while that proof had ended
       without an answer (no relation between the registers found) and so had missed DR-43.
     - Minor
     - Fixed: the proof runs in two steps, the patched RTL against its synthesized netlist and the layout's
       netlist against that netlist register by register, and the plan states its result.
     - ``make eco-plan-equivalence`` (exit 0), and ``make eco-equivalence-fault``, in which a copy with one changed
       connection ends not equivalent.
   * - DR-45
     - The layout under review came from a connection table and an ECO script that were not committed, so the plan's
       counts (32 nets connected anew, tie nets removed with their wires) described another layout.
     - Minor
     - Fixed: both committed, and the counts restated for the layout they build (33 nets connected anew, 53 nets
       whose wires change, every tie kept on its net).
     - The frozen check's ``nets_rerouted`` figure in the release run.
   * - DR-46
     - The ratio rule of DR-5 (``clk`` at least twice as fast as ``reg_clk``) is short, and the case that needs it is
       a core reset, not a register-side reset. ``rst_n`` takes effect a few cycles after the core has raised the
       acknowledge of access A, which the register side has caught. The register side answers A and lowers its
       request, and the core, out of reset, samples the request just before it falls and takes A again. Its busy
       must reach the register side by the second idle sample, one ``reg_clk`` period after the answer, or access B
       is taken, answered with A's acknowledge and never carried out. With the request and busy each crossing in up
       to the 1.0 ns bound, two ``clk`` periods, 2.0 ns and about 0.1 ns must fit in 5 ns, so ``clk`` must run at
       690 MHz or faster (ratio 3.45). Release 3.0 holds with 1.1 ns to spare.
     - Major
     - Fixed in the text. The Specification, section "Register access", and the integration notes give the bound
       of the core-reset case (690 MHz or faster against 200 MHz, 1.1 ns left at 1.1 GHz). The design needs no
       change at 1.1 GHz.
     - ``make review``: the register port with a model of the core and random resets of both domains (40,000
       accesses a run) passes at 0.909 ns with and without 1.0 ns on every crossing (four seeds each) and at 1.5 ns,
       and fails at 1.6 ns and 2.0 ns with 1.0 ns crossings. It also fails on copies with the acknowledge and busy
       synchronizers reset to 0 and with busy left out of the idle test.
   * - DR-47
     - A register write that the core has finished when ``rst_n`` falls, before ``reg_ack`` rises, is lost. The
       register side has caught the acknowledge, so it answers the write, and the core reset then clears the
       register. ``ST_BASE_LO`` written and ``rst_n`` falling 0 to 11 core cycles after the core's acknowledge
       reads 0 after the initialization at 0.909 ns (0 to 9 cycles at 1.0 ns, so release 2.1 has it too). The
       Interface, section "Clocks and resets", and the Specification, section "Resets", state that an access in
       progress at a core reset is not lost but carried out on the reset state.
     - Minor
     - Fixed in the text. The Interface, section "Clocks and resets", and the Specification, section "Resets",
       state the exception (up to about 20 core cycles after the core's acknowledge), and software writes again
       after the initialization what it wrote while a core reset could fall. No RTL change, because the register
       side does not see the core reset.
     - ``make review``, ``reset_after_write`` on the whole block at 0.909 ns and 1.0 ns (12 and 10 writes
       acknowledged and lost, all within the stated window). It failed on the text before the fix and fails with
       the window set to 10 cycles. The register port run above counts 2,247 such accesses in 40,000.
   * - DR-48
     - The bench run ``+test=errors +stray`` fails at 0.909 ns ("a stray pushed 0 cycles after an ERR_LOG0 write
       taken -3 cycles after reg_req, not -4", then ``ERR_LOG0`` reads VALID 1 after a write that it judged later
       than the stray). Its log sweep finds the core cycle in which a read acts and expects a later write to act in
       the same cycle, which holds only while ``clk`` and ``reg_clk`` keep one phase at a whole ratio. At 5.5 the
       crossing takes one cycle more or less from access to access, which the Interface allows (the cycle is free
       within one).
     - Major
     - Open: the bench is locked. Its sweep must take the cycle from each access's own crossing, or accept either
       outcome within one cycle, and until then the run is a listed miss of the bench. The RTL is not at fault,
       since the same RTL passes with ``clk`` at 1.0 ns and ``reg_clk`` at 4, 5 or 6 ns and fails at 5.5 ns.
     - The sign-off command's bench check at 0.909 ns (15 of 16 items passed), and ``make review``, which runs the
       bench's errors run at 0.909 ns (a listed miss) and at the four other ratios above.
