Integration
===========

Balustrade-GQR is delivered as one hard block, ``gqr_top``, placed eight times on the server processor, once for each
I/O root-complex group. Each copy has a core clock, a register clock, two resets, four interfaces on four edges and
a scan interface for the chip's test controller. The Interface chapter gives the behaviour at every port and the
register map, and the Specification chapter gives the design behind them.

The current release is release 2.1: release 2.0's layout with one change made in the metal layers on its spare
cells (section "Release 2.1"). Release 2.0 is release 1.1's function (fill responses outside the protocol are
discarded and logged with cause 8, Interface, section "Fill port") in the RTL, laid out again from the floorplan plan
of the Specification's section "Floorplan", with spare cells in every unit region. The outline and the edge of every
interface are release 1.0's; the pins' places along their edges, the memories' places and every cell moved in
release 2.0, and release 2.1 moves none. The pin plan, the clocks and the chain description below are release 2.0's
and hold for release 2.1, which keeps its cells, pins and clock tree; the spare cells, the power, the drop and the IR
maps are release 2.1's, from the release run recorded in "Release 2.1". Figures that a table marks as release 1.0's
or 1.1's come from those releases' run records ("Sign-off of the final layout", "ECO of release 1.1"). Coordinates
are in micrometres from the die's lower-left corner.

Release 3.0 is the 1.1 GHz speed grade of release 2.1 and is current for the 1.1 GHz part. It keeps release 2.1's
function, outline and pin positions and is laid out again with ``clk`` at 0.909 ns (section "Release 3.0"). Its
power, drop, bump currents and IR maps come from its release run (run record "Release 3.0"), and its hand-off views
are written from its own layout. Its sign-off is open on one testbench run (section "Known limits"). Every other table
of this chapter that names a release gives that release's figures.

Outline
-------

The die is a rectangle of 231.444 x 176.58 um (1.31:1), fixed at RTL freeze. The core lies 2.16 um inside the die on
every side. Signals route on M1 to M7 inside the block, and M8 and M9 carry its power grid. Each interface takes the
edge that the requirements give it, on a stretch facing the unit behind it, with one slot a pin in interface and bit
order (the two ingress ports interleaved bit by bit).

.. list-table:: Pin plan of release 2.0's final layout (run record "Release 2.0")
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span along the edge (um)
   * - West
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]``, ``prq_data[0]`` and so on to bit 127, ``prq_valid``,
       ``prq_ready``
     - 260
     - y 6.4 to 101.9
   * - North
     - M5
     - ``fill_req_*`` (x 26.5 to 45.9), then ``fill_rsp_valid``, ``fill_rsp_ready``, ``fill_rsp_err``,
       ``fill_rsp_id``, ``fill_rsp_data``
     - 314
     - x 26.5 to 149.8
   * - East
     - M4
     - The B channel (y 66.3 to 67.9), the AW channel, then the W channel
     - 382
     - y 66.3 to 134.0
   * - South
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` and so on to chain 15
     - 32
     - x 30.4 to 40.1
   * - South
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_err``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``
     - 80
     - x 46.7 to 87.7
   * - South
     - M5
     - ``scan_clk0``, ``scan_clk1``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_clk2``, ``scan_clk3``
     - 8
     - x 102.3 to 109.2

Against release 1.1 the ingress pins moved from y 150.9 to 175.8 to the stretch in front of the staging memories,
the fill pins from the whole north edge to the stretch over the fetch slots, the write-master pins from y 139.2 to
175.8 to the middle of the east edge, and the scan, register and clock pins from the gaps between the south memories
to the stretch under the miss tracker.

The block has 1,076 signal pins. A later layout can move a pin
within its group's region, so the LEF of the hand-off, not this table, gives the positions to connect to. The LEF
gives ``VDD`` and ``VSS`` as pins on their M9 straps, which run north to south over the whole die.

Clocks
------

Every clock that the block uses enters as a port of its own, and the block divides none of them.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Relation
   * - ``clk``
     - 1.1 GHz in the functional mode (1.0 GHz in releases 1.0 to 2.1), 100 MHz in capture, held low in shift
     - The chip's core clock tree in the functional mode, the test controller in test
     - The clock of the ``cmd_*``, ``prq_*``, ``fill_*`` and ``axi_*`` interfaces, shared with their neighbours
   * - ``reg_clk``
     - 200 MHz in the functional mode, 100 MHz in shift and capture
     - The register requester's clock in the functional mode, the test controller in test
     - Asynchronous to ``clk`` in the functional mode. In test it has the phases that the section "Test controller"
       gives.
   * - ``scan_clk0`` to ``scan_clk3``
     - 100 MHz in shift, held low in the functional mode and in capture
     - The test controller
     - Staggered by 2.5 ns, one for each shift group

The block's timing assumes a 50% duty cycle, 30 ps of setup uncertainty and 8 ps of hold uncertainty on every clock.
The four group clocks are built inside the block from ``clk`` and the shift clocks by the group multiplexers, so the
chip's clock tree ends at the ``clk`` port. The port budgets count from the clock at the block's registers, so the
chip's tree must clock each neighbour's registers at the same time as the block's own, which is the arrival of
``clk`` at the port plus the insertion delay below.

.. list-table:: Insertion delay in the functional mode (run record "Release 2.0", ``make targets``)
   :header-rows: 1

   * - Clock
     - Registers
     - Mean latency at SS
     - Skew at SS
     - Mean latency at FF
     - Skew at FF
   * - ``clk``, groups 0 to 3
     - 19,960
     - 317 to 327 ps
     - 22.0 to 45.4 ps in a group, 55.1 ps over the four
     - 189 to 193 ps
     - 17.0 to 33.6 ps in a group, 35.6 ps over the four
   * - ``reg_clk``
     - 85
     - 63 ps
     - 1.0 ps
     - 40 ps
     - 0.9 ps

The memory clock pins are clocked ahead of the registers on purpose (see Memory views and estimates) and are not
counted in the skew.

In the functional mode ``clk`` must run at 690 MHz or faster, 3.45 times ``reg_clk`` at 200 MHz. After a core reset
the core can take up again an access that the register side has just answered, and its busy must reach the register
side within one ``reg_clk`` period, or the next access is answered without being carried out (Specification, section
"Register access"). At 1.1 GHz the ratio is 5.5, and 1.1 ns of that period is left.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released asynchronously. Each is shifted into two
flops of its own clock, so its clock must run while the port is low. A reset takes effect within three cycles of its
clock and ends two to three cycles after the port rises. Each reset port must be held low for at least three cycles
of its clock, at power-up and at every later reset.

``rst_n`` is the reset of the core and of every core-clock interface. The command-queue fetcher on ``cmd_*``, the
root complex on ``prq_*``, the fill responder on ``fill_*`` and the AXI slave on ``axi_*`` must be reset by the same
reset, as AXI requires of ARESETn, because transfers in flight at a core reset are abandoned on both sides and
nothing issued before it is answered after it. ``reg_rst_n`` may be driven independently of ``rst_n``, and the
register requester should be reset with it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Functional mode (``test_mode`` low)
     - Test mode (``test_mode`` high)
   * - ``rst_n`` alone
     - Resets the pipeline, wait lists, fetch slots, staging slot pool, error log, counters and every core register.
       The caches and the state of all 64 queues are then cleared, every queue disabled, in at most 200 cycles, and
       every core port stays closed until that ends. The register side keeps running, and an access in progress is
       carried out on the reset state once the core is ready, then acknowledged.
     - The synchronizer is bypassed, so the port acts on the core registers at the next edge of ``clk``. The tester
       holds it high in shift and drives it as a capture input on ``clk`` in capture.
   * - ``reg_rst_n`` alone
     - Resets the register side, and ``reg_ack`` falls. The core keeps running, a core access in progress finishes
       there and its acknowledge is discarded. The register side takes no new request until the core shows that no
       access is in progress.
     - The synchronizer is bypassed, so the port acts on the register-side registers at the next edge of
       ``reg_clk``. The tester holds it high in shift and drives it as a capture input on ``reg_clk`` in capture.
   * - Both
     - The whole block is reset, and the core initializes as after ``rst_n``.
     - Both sides are reset at the next edge of their clocks.

No port accepts a transfer while the logic behind it is in reset or initializing. A register access in progress
when either reset is asserted is handled as the table gives, so software needs no recovery step beyond waiting for the
acknowledge. In the functional mode the reset ports are timed from their clock's edge with no external delay,
bounded at 1.0 ns and with no hold check, because they enter through the synchronizers. In capture each is timed as
an input of its clock at 40% of the period, with a hold check.

Ports and budgets
-----------------

The port budgets count from the mean clock arrival at the block's port registers. Sign-off requires the registers on
port paths to be clocked within 5% of the period or 30 ps of that mean. Every input is timed with a
``BUFx4_ASAP7_75t_R`` driver and every output with a 10 fF load, so a weaker driver or a larger load on the chip is not
covered by the block's timing.

The budgets are given in picoseconds, not as shares of the period, and are the same in every release. They stand for
the wire and logic outside the block. At release 3.0's period of 0.909 ns the neighbour therefore keeps its share of
each port path, and the block's own share is 91 ps shorter than at 1.0 ns. Inside the block an input path has the
period less its input delay, which is 509 ps at ingress, 409 ps at the fill port and 359 ps at the write master.

.. list-table:: Functional budgets, maximum delay outside the block (minimum 0 in every row)
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Inputs
     - Input delay
     - Outputs
     - Output delay
   * - Ingress
     - West
     - ``clk``
     - ``cmd_valid``, ``cmd_data``, ``prq_valid``, ``prq_data``
     - 400 ps
     - ``cmd_ready``, ``prq_ready``
     - 400 ps
   * - Fill port
     - North
     - ``clk``
     - ``fill_req_ready``, ``fill_rsp_valid``, ``fill_rsp_id``, ``fill_rsp_data``, ``fill_rsp_err``
     - 500 ps
     - ``fill_req_valid``, ``fill_req_addr``, ``fill_req_id``, ``fill_rsp_ready``
     - 450 ps
   * - Write master
     - East
     - ``clk``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bid``, ``axi_bresp``
     - 550 ps
     - Every ``axi_aw*`` and ``axi_w*`` output, ``axi_bready``
     - 550 ps
   * - Register port
     - South
     - ``reg_clk``
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 2.0 ns
     - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - 2.0 ns

The input delay is the part of the cycle that the neighbour and the wires between may take before the block's input
register, and the output delay is the part that they need after the block's output register. The neighbour must
therefore meet the figures below, counted from the clock edge at its own registers, which the chip aligns with the
block's (see Clocks).

.. list-table:: What the neighbour must meet in the functional mode
   :header-rows: 1

   * - Interface
     - Period
     - Neighbour's clock to output, logic and wire into the block, at most
     - Block's outputs valid at the port after the edge, at most
     - Wire, logic and setup after the block, at most
   * - Ingress
     - 0.909 ns
     - 400 ps
     - 509 ps
     - 400 ps
   * - Fill port
     - 0.909 ns
     - 500 ps
     - 459 ps
     - 450 ps
   * - Write master
     - 0.909 ns
     - 550 ps
     - 359 ps
     - 550 ps
   * - Register port
     - 5.0 ns
     - 2.0 ns
     - 3.0 ns
     - 2.0 ns

The table gives release 3.0 at 1.1 GHz. In releases 1.0 to 2.1, at 1.0 ns, the block had 91 ps more for its outputs
in each core-clock row (600, 550 and 450 ps), and the other columns were as above.

The minimum delays are zero in both directions. An input must hold its value until the clock edge at the block's
registers, and an output changes no earlier than that edge, so the neighbour's register must need no more hold time
than its own wire provides. The ingress ready outputs, ``fill_rsp_ready``, ``axi_awvalid``, ``axi_wvalid`` and
``axi_wstrb`` come from flops, and ``axi_awid``, ``axi_awaddr`` and ``axi_wdata`` are one gate level after flops. The
AXI ready and response inputs are registered at the port. The fill responder sees at most eight requests outstanding,
one for each fetch slot, and at most one new request every second cycle.

.. list-table:: Other ports and modes
   :header-rows: 1

   * - Ports
     - Mode
     - Timing
   * - ``rst_n``, ``reg_rst_n``
     - Functional
     - No external delay from the edge of its clock, bounded at 1.0 ns, no hold check
   * - ``rst_n``, ``reg_rst_n``
     - Capture
     - 40% of the period on ``clk`` and ``reg_clk``, with a hold check
   * - ``rst_n``, ``reg_rst_n``, every functional input
     - Shift
     - Held steady by the tester, resets high
   * - Functional outputs
     - Shift
     - 40% of the period on the shift clock of their unit: ingress ``scan_clk0``, write master ``scan_clk1``, fill
       port ``scan_clk2``, register port ``reg_clk``
   * - Every functional port
     - Capture
     - 40% of the period on ``clk`` or ``reg_clk``
   * - ``scan_in``, ``scan_out``
     - Every mode
     - 40% of the period of the clock of the register at the chain's end
   * - ``scan_en``, ``test_mode``
     - Every mode
     - Constant in each mode, changed only while the tester holds every clock

The sign-off slack check, which times these budgets with the rest of each mode, passed in every mode and corner on
the final layout, and so did the clocks check, which measures the spread of the port registers' clock, and the sdc
and constrained checks, in both whole runs of the release run of commit ``07d716d`` (run record "Sign-off of the
final layout").

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``, described with its timing in the Interface
chapter. The requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` from the rise of ``reg_req`` until
``reg_ack`` rises, and starts the next request only after ``reg_ack`` has fallen. Inside the block the request and
the acknowledge each cross between ``reg_clk`` and ``clk`` through a two-flop synchronizer, and the held data is
qualified by them, so the chip needs no synchronizer of its own on this port. An access takes a few core cycles plus
the synchronizer delays in each direction, and longer when it waits for the pipeline or an invalidation.

Release 2.1
-----------

Release 2.1 corrects the protection of the queue writes. Release 2.0 drove ``axi_awprot`` at 3'b000, so every queue
write reached the Secure address space, although the guest queues lie in Non-secure memory. In release 2.1 the writes
are Non-secure after a core reset, with ``axi_awprot`` at 3'b010 (unprivileged, Non-secure, data access).

A system that keeps the queues in Secure memory must set ``CTRL.SECURE`` to 1 while the block is disabled and idle,
that is with ``CTRL.ENABLE`` at 0, ``STATUS.IDLE`` at 1 and no memory test running, and only then set ENABLE. A write
of 0b11 to ``CTRL`` in that state sets both bits at once. ``axi_awprot`` is then 3'b000. A write that would change
SECURE in any other state is answered with ``reg_err`` and leaves SECURE as it was, while ENABLE still takes bit 0
of the write (Interface, section "Registers"). SECURE is cleared by every core reset, so software sets it again
after one.

Software tells the releases apart by the revision in bits 7:0 of ``ID``, which is 0x01 in releases 1.0 to 2.0 and
0x03 in release 2.1. Software that leaves bit 1 of ``CTRL`` at 0 runs unchanged on release 2.1, and its queue
writes are Non-secure there.

The ports, the pins, the port list of the timing views and every other write attribute (``axi_awcache`` at 4'b0011,
``axi_awqos`` at 0) are unchanged. ``axi_awprot[1]`` is driven from a register of the write master and is timed
with the other write master outputs.

Release 3.0
-----------

Release 3.0 is the 1.1 GHz speed grade of release 2.1. Its function, register map, ``ID`` value (0x47515203), outline,
pin positions and port list are those of release 2.1. It is laid out again from the same floorplan plan and signed
off with ``clk`` at 0.909 ns at SS, 0.63 V and 100 C. Software cannot tell it from release 2.1 and needs no change.

What changes for the chip:

* ``clk`` runs at 1.1 GHz in the functional mode. ``reg_clk`` stays at 200 MHz, so the ratio of the two clocks is
  5.5, and the shift and capture clocks, the shift stagger and the tester sequence are unchanged.
* The port budgets keep their values in picoseconds, and the neighbours keep their share of each port path. The
  block's share is 91 ps shorter (section "Ports and budgets").
* The timing views, the clock trees' insertion delay, the chain description and the spare cells are those of release
  3.0's own layout and netlist. Test patterns are generated again from its chain description.
* The regions of the register file and of the write master hold a second spare cluster each (section "Spare
  cells").
* A memory test takes 31,420 cycles as before, 28.6 us at 1.1 GHz.
* A copy draws more power in the functional workload than release 2.1, because its logic switches 1.1 times as often
  and each memory that reads every cycle draws 1.65 mW where it drew 1.5 mW. The twelve memories add 19.8 mW where
  they added 18.0 mW. The current in each rail rises with the power, and each bump site carries its share of that
  current. The chip's supply and bump plan must therefore be checked against release 3.0's power and rail current in
  section "Power and IR drop", and against the feed points of its bump sites in the table of section "Bumps", which
  ``make bump-table`` writes from release 3.0's floorplan. The shift workload runs at the same clocks as before.

The ports, the pins, the outline, the rules of the bump plan, the reset behaviour and the limits on hold, drop and
chain lengths are unchanged.

Test controller
---------------

.. This section is written by scripts/scan_chains.py from the final netlist (make chains-doc).
   Edit the script, not the text.

The block has full scan in 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. The final netlist (``gqr_top.v``)
holds 20,041 scan flops, and the chains are 1252 to 1253 flops long, 0.08% apart. A lockup latch adds no shift cycle,
so the longest chain sets a pattern's 1253 shift cycles.

Shift groups
~~~~~~~~~~~~

In shift the flops form four groups and the register side. Each group is clocked by its own shift clock through its
group multiplexer, and the register side by ``reg_clk``. The controller staggers the rising edges to spread the shift
current.

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock in shift
     - Rising edge in each 10 ns period
     - Scan flops
   * - Group 0
     - ``scan_clk0``
     - 0
     - 4,720
   * - Group 1
     - ``scan_clk1``
     - 2.5 ns
     - 5,075
   * - Group 2
     - ``scan_clk2``
     - 5.0 ns
     - 5,299
   * - Group 3
     - ``scan_clk3``
     - 7.5 ns
     - 4,862
   * - Register side
     - ``reg_clk``
     - 7.5 ns, with ``scan_clk3``
     - 85

The 85 register-side flops are the ``reg_clk`` side of the register port and the register reset synchronizer. The four
groups capture on ``clk``, which every group multiplexer selects while ``scan_en`` is low, and the register side
captures on ``reg_clk``.

Chains
~~~~~~

The first cell of a chain captures ``scan_in`` on the rising edge of its first clock, and ``scan_out`` changes after
the rising edge of its last clock. A chain is inverted where ``scan_out`` gives the complement of the bit shifted in
one chain length earlier. The ASAP7 scan flop has only an inverted output, so the data is inverted once at each flop,
and inverters that repair placed on a scan path count as well. Chains 0, 1, 2, 3, 4, 5, 6, 7 and 8 are inverted, and
the others are not.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Length
     - First cell's clock
     - Last cell's clock
     - Lockup latch
     - Inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1253
     - ``scan_clk0``
     - ``scan_clk0``
     - None
     - Yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1253
     - ``scan_clk0``
     - ``scan_clk0``
     - None
     - Yes
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1253
     - ``scan_clk0``
     - ``scan_clk0``
     - None
     - Yes
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1253
     - ``scan_clk0``
     - ``scan_clk1``
     - ``scan_lockup_3_0``
     - Yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1253
     - ``scan_clk1``
     - ``scan_clk1``
     - None
     - Yes
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1253
     - ``scan_clk1``
     - ``scan_clk1``
     - None
     - Yes
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1253
     - ``scan_clk1``
     - ``scan_clk1``
     - None
     - Yes
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1253
     - ``scan_clk1``
     - ``scan_clk2``
     - ``scan_lockup_7_0``
     - Yes
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1253
     - ``scan_clk2``
     - ``scan_clk2``
     - None
     - Yes
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1252
     - ``scan_clk2``
     - ``scan_clk2``
     - None
     - No
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1252
     - ``scan_clk2``
     - ``scan_clk2``
     - None
     - No
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1252
     - ``scan_clk2``
     - ``scan_clk2``
     - None
     - No
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1252
     - ``scan_clk2``
     - ``scan_clk3``
     - ``scan_lockup_12_0``
     - No
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1252
     - ``scan_clk3``
     - ``scan_clk3``
     - None
     - No
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1252
     - ``scan_clk3``
     - ``scan_clk3``
     - None
     - No
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1252
     - ``scan_clk3``
     - ``reg_clk``
     - ``scan_lockup_15_0``
     - No

Lockup latches
~~~~~~~~~~~~~~

A chain that passes from one group to the next, or from group 3 to the register side, does so through one lockup latch
(``DLLx1``). The latch is open while the launching clock is low, so the next group, which rises 2.5 ns later, captures
the bit of the previous cycle. Each latch follows the last cell of a segment, on that cell's clock, and splits its
chain into two segments.

.. list-table::
   :header-rows: 1

   * - Chain
     - Latch
     - Clock
     - Follows
     - Cells before
     - Cells after
     - Next cell's clock
   * - 3
     - ``scan_lockup_3_0``
     - ``scan_clk0``
     - ``u_ingress.walker2[0]$_DFFE_PP_``
     - 961
     - 292
     - ``scan_clk1``
   * - 7
     - ``scan_lockup_7_0``
     - ``scan_clk1``
     - ``u_s2_cache.g_entry[18].tag_page[5]$_DFF_P_``
     - 1024
     - 229
     - ``scan_clk2``
   * - 12
     - ``scan_lockup_12_0``
     - ``scan_clk2``
     - ``u_miss_tracker.u_fetch_slots.fill_req_addr[5]$_DFFE_PP_``
     - 61
     - 1191
     - ``scan_clk3``
   * - 15
     - ``scan_lockup_15_0``
     - ``scan_clk3``
     - ``u_miss_tracker.g_record[120].queue_q[1]$_DFFE_PP_``
     - 1167
     - 85
     - ``reg_clk``

Tester sequence
~~~~~~~~~~~~~~~

``test_mode`` is high for the whole test. While it is high the reset synchronizers pass ``rst_n`` and ``reg_rst_n``
straight through and every memory wrapper's output register captures its bypass value.

#. With every clock stopped and low, the controller raises ``test_mode`` and then ``scan_en``.
#. It shifts with a 10 ns period. In each period ``scan_clk0`` rises at 0, ``scan_clk1`` at 2.5 ns, ``scan_clk2`` at
   5.0 ns, and ``scan_clk3`` and ``reg_clk`` at 7.5 ns, each high for 5.0 ns. ``scan_in`` changes before the rising
   edge of each chain's first clock, and ``scan_out`` is read after the rising edge of its last clock. Throughout the
   shift ``clk`` is held low, ``rst_n`` and ``reg_rst_n`` are held high, and every functional input is held steady.
#. It stops every clock and lowers ``scan_en``.
#. It captures with one pulse of ``clk`` at 100 MHz and, 5.0 ns after its rising edge, one pulse of ``reg_clk``. The
   shift clocks stay low. Capture is not staggered, because ``clk`` clocks all four groups. Every crossing between
   ``clk`` and ``reg_clk`` then captures the value that the other clock launched at its earlier pulse.
#. It stops every clock and raises ``scan_en`` again for the next shift, which unloads the captured values.

Each scan input and output is timed at 40% of the period of its chain-end cell's clock, as the shift and capture
constraints give.

Chain description
~~~~~~~~~~~~~~~~~

The hand-off holds the chains in two files written together from the final netlist. ``gqr_top_scan_chains.csv`` has
one row per chain and one per segment between lockup latches, with the columns below. ``gqr_top_scan_chains.json`` has
the same chains and segments and, in addition, every cell in order with its group, clock and inversion. The scan shift
simulation reads both files, so the description and the simulated netlist are checked against each other. Test
patterns are generated from the description and the netlist, with the capture order given above.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``kind``
     - ``chain`` or ``segment``
   * - ``chain``, ``segment``
     - The chain number, and the segment's number from 0 at ``scan_in``
   * - ``from``, ``to``
     - The scan port or lockup latch at each end
   * - ``length``
     - The number of scan flops
   * - ``groups``
     - The shift groups passed, in order
   * - ``first_clock``, ``last_clock``
     - The shift clocks of the first and last cell
   * - ``first_cell``, ``last_cell``
     - The instance names of the first and last cell
   * - ``inverted``
     - For a chain, 1 where ``scan_out`` is the complement of ``scan_in``. For a segment, 1 where its last cell's output is.

The memories are tested by the block's own memory BIST, which is started through the ``MBIST`` register as the
Interface chapter gives.

Memory test
-----------

Scan tests the logic, and the memory BIST tests the twelve memories, which shift neither writes nor reads. In shift the
scan flops form four groups, each on its own shift clock (``scan_clk0`` to ``scan_clk3``), and the register side on
``reg_clk``, as the section "Test controller" gives with the chains and the tester sequence.

The memory BIST runs in the functional mode and is controlled through the register port. It runs March C- with a
solid and a checkerboard background over the memories one after another, in 31,420 cycles of ``clk`` (28.6 us at
1.1 GHz), and overwrites every memory.

.. list-table:: Starting the test and reading its result
   :header-rows: 1

   * - Step
     - Register
     - Action
   * - 1
     - ``CTRL`` (0x004)
     - Write ENABLE (bit 0) = 0, so that ingress accepts no message.
   * - 2
     - ``STATUS`` (0x008)
     - Read until IDLE (bit 0) is 1.
   * - 3
     - ``MBIST`` (0x050)
     - Write bit 0 = 1. The test starts only while ``CTRL.ENABLE`` is 0, ``STATUS.IDLE`` is 1 and no test runs.
       Otherwise the write is answered with ``reg_err`` and nothing starts.
   * - 4
     - ``MBIST`` (0x050)
     - Read until BUSY (bit 0) is 0 and DONE (bit 1) is 1. ``STATUS.MBIST_BUSY`` (bit 1) shows the same busy state.
   * - 5
     - ``MBIST`` (0x050)
     - Read FAIL (bit 2) and the failing-memory mask (bits 27:16).

.. list-table:: Result in ``MBIST``
   :header-rows: 1

   * - Result
     - BUSY
     - DONE
     - FAIL
     - Bits 27:16
     - Value read
   * - Running or initializing
     - 1
     - 0
     - 0
     - 0
     - 0x0000_0001
   * - Pass
     - 0
     - 1
     - 0
     - 0
     - 0x0000_0002
   * - Fail
     - 0
     - 1
     - 1
     - One bit set for each failing memory
     - 0x0nnn_0006

Mask bits 16 to 27 stand for ``u_st_tag0``, ``u_st_tag1``, ``u_st_data``, ``u_cd_tag0``, ``u_cd_tag1``,
``u_cd_data0``, ``u_cd_data1``, ``u_s2_data``, ``u_qs0``, ``u_qs1``, ``u_stg0`` and ``u_stg1``, in that order. When
the test ends the block initializes its caches and queue state as after a core reset, so every queue is disabled and
software must program the queues again before it sets ``CTRL.ENABLE``. The registers below 0x800 stay readable while
the test runs, queue-register accesses and ``INV`` writes wait until it ends, every register access made during the
initialization after it waits until that ends, and a core reset stops the test at once. The bench run ``+test=mbist``
starts the test from the register and checks the block afterwards, and it passed on the final netlist in the gatesim
check of every release run, release 2.0's among them (run record "Release 2.0").

Spare cells
-----------

Every unit region holds clusters of spare cells for metal-only fixes, 0.37% of the cell area with their tie cells. The clusters are spread evenly over each region and fixed in place. Each cluster contains one of each cell below. Every spare input is tied low by a separate ``TIELOx1`` cell, which a fix disconnects. Spare gates and their tie cells are dont_touch, and repair leaves them alone. The spare scan flop is on a scan chain and on its region's group clock, ahead of any clock gate, and only its data input is tied. A fix can therefore use it without changing the clock tree or the chains. It is not dont_touch, because the clock tree builder and the chain stitching connect it. Instances are named ``spare_<unit>_<cell>_<cluster>``, and their tie cells ``tie_spare_<unit>_<cell>_<cluster>``. ``scripts/spare_cells.py`` writes the tables below from the final DEF and fails when a region lacks its cluster, a spare its tie, or a gate its dont_touch flag.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Cell
     - Tied inputs
     - Area (um2)
   * - ``NAND2x1_ASAP7_75t_R``
     - A, B
     - 0.0875
   * - ``NAND2x2_ASAP7_75t_R``
     - A, B
     - 0.1458
   * - ``NOR2x1_ASAP7_75t_R``
     - A, B
     - 0.0875
   * - ``NOR2x2_ASAP7_75t_R``
     - A, B
     - 0.1458
   * - ``AOI22x1_ASAP7_75t_R``
     - A1, A2, B1, B2
     - 0.1458
   * - ``OAI22x1_ASAP7_75t_R``
     - A1, A2, B1, B2
     - 0.1458
   * - ``AND2x2_ASAP7_75t_R``
     - A, B
     - 0.0875
   * - ``OR2x2_ASAP7_75t_R``
     - A, B
     - 0.0875
   * - ``XOR2x1_ASAP7_75t_R``
     - A, B
     - 0.1750
   * - ``XOR2x2_ASAP7_75t_R``
     - A, B
     - 0.1604
   * - ``INVx1_ASAP7_75t_R``
     - A
     - 0.0437
   * - ``INVx2_ASAP7_75t_R``
     - A
     - 0.0583
   * - ``BUFx2_ASAP7_75t_R``
     - A
     - 0.0729
   * - ``SDFHx1_ASAP7_75t_R``
     - D
     - 0.3645

.. list-table:: Spare cells by unit region, tie cells of 0.0437 um2 each included in the area in release 2.1's layout (``make eco-spare-cells``, 6_final.def)
   :header-rows: 1

   * - Unit
     - Instance
     - Clusters
     - Gates
     - Scan flops
     - Tie cells
     - Area (um2)
     - In use
     - Left (gates and scan flops)
   * - ingress
     - ``u_ingress``
     - 1
     - 13
     - 1
     - 14
     - 2.42
     - 0
     - 13 and 1
   * - ST cache
     - ``u_st_cache``
     - 1
     - 13
     - 1
     - 14
     - 2.42
     - 1
     - 12 and 1
   * - CD cache
     - ``u_cd_cache``
     - 1
     - 13
     - 1
     - 14
     - 2.42
     - 1
     - 12 and 1
   * - miss tracker
     - ``u_miss_tracker``
     - 13
     - 169
     - 13
     - 182
     - 31.46
     - 5
     - 164 and 13
   * - fetch slots
     - ``u_miss_tracker.u_fetch_slots``
     - 3
     - 39
     - 3
     - 42
     - 7.26
     - 0
     - 39 and 3
   * - stage-2 cache
     - ``u_s2_cache``
     - 2
     - 26
     - 2
     - 28
     - 4.84
     - 0
     - 26 and 2
   * - queue writer
     - ``u_queue_writer``
     - 1
     - 13
     - 1
     - 14
     - 2.42
     - 0
     - 13 and 1
   * - register file and register port
     - ``u_reg_core``
     - 1
     - 13
     - 1
     - 14
     - 2.42
     - 12
     - 2 and 0
   * - write master
     - ``u_axi_writer``
     - 1
     - 13
     - 1
     - 14
     - 2.42
     - 2
     - 12 and 0
   * - Total
     - 
     - 24
     - 312
     - 24
     - 336
     - 58.09
     - 21
     - 293 and 22

Release 2.1 uses 21 of the 336 spare cells and frees their 21 tie cells, which stay on their nets without a load
(run record "Release 2.1", section "ECO plan"). The spares that remain stay as release 2.0 left them.

.. list-table:: Spare cells in use in release 2.1
   :header-rows: 1

   * - Cluster
     - Cells in use
     - Function
   * - ``spare_reg_core_*_0``
     - SDFHx1, NAND2x1, NAND2x2, NOR2x1, NOR2x2, OR2x2, OAI22x1, AND2x2, XOR2x1, AOI22x1, INVx1, INVx2
     - SECURE and its next state, the refusal of a CTRL write with ``reg_err``
   * - ``spare_miss_tracker_*_11``
     - AOI22x1, NAND2x1, INVx1, OAI22x1, INVx2
     - bit 1 of the read-back of ``ID`` and ``CTRL``, the first repeater of SECURE
   * - ``spare_st_cache_*_0``, ``spare_cd_cache_*_0``
     - BUFx2 each
     - repeaters of SECURE towards the write master
   * - ``spare_axi_writer_*_0``
     - SDFHx1, BUFx2
     - ``write_secure`` and the driver of ``axi_awprot[1]``

Release 3.0's spare plan answers the use of the register file's cluster, which keeps only an XOR2x2 and a BUFx2. The
register file and the write master, whose regions hold one cluster each in release 2.1, are the regions that register
changes reach first, so release 3.0 places a second cluster in each, and a like fix stays within its own region
(Specification, section "Spare cells").

Placement and bumps
-------------------

The eight copies are placed on the chip's bump grid as the end of this section requires, so that every copy sees the
bump map that the block was signed off with and the power and drop figures hold for each of them.

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails of the cell rows through straps on M5 to M7 to the M8 and M9 meshes. Each row
of the table gives the straps of one net, and the two nets alternate.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of one net (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - Rails along the cell rows
   * - M5
     - 0.12
     - 2.16
     - Straps over the rows and over the memories, which take them on their M4 supply pins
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
     - Mesh, running north to south, under the bump pads

The rails are thin, so the M5 straps stand 2.16 um apart. Each rail's bumps are 70.7 um apart on the diagonal, so M8
and M9 carry twice the metal of a stock mesh of 1.6 um straps at 10.8 um, which halves their sheet resistance.

Bumps
~~~~~

The supply comes from bumps at 50 um pitch over the block, at (25 + 50i, 25 + 50j) um, VDD where i + j is even and
VSS where it is odd. Each bump is a 20 um square pad on M9. The die holds 5 x 4 sites, ten on each rail, and every
one of them feeds the block. Sign-off feeds each rail at points on the M9 straps of its net under each of its pads,
at 2.5 and 7.5 um either side of the pad's centre along each strap, 72 points on VDD and 68 on VSS. The pads of the
top row reach past the die's north edge (y 165 to 185 against 176.58), so they have fewer points, and so do the
pads under which fewer straps of their net pass.

.. list-table:: Rail and feed points of each bump site of releases 2.0 and 2.1 (``make bump-table`` on release 2.0's floorplan, which release 2.1 keeps)
   :header-rows: 1
   :stub-columns: 1

   * - Bump centre y (um)
     - x 25
     - x 75
     - x 125
     - x 175
     - x 225
   * - 175
     - VSS, 6
     - VDD, 4
     - VSS, 4
     - VDD, 4
     - VSS, 2
   * - 125
     - VDD, 8
     - VSS, 8
     - VDD, 8
     - VSS, 8
     - VDD, 8
   * - 75
     - VSS, 12
     - VDD, 8
     - VSS, 8
     - VDD, 8
     - VSS, 4
   * - 25
     - VDD, 8
     - VSS, 8
     - VDD, 8
     - VSS, 8
     - VDD, 8

``scripts/bump_sources.py`` writes these points into ``signoff/gqr_power.toml`` from the floorplan's grid. The chip's
bump plan must keep these properties over every copy, or the block's drop figures do not hold:

* The pitch is 50 um in both directions.
* The checkerboard has its phase, with VDD at the site 25 um above and to the right of the block's lower-left corner.
* Every copy sits at a multiple of 100 um on that grid, the period of the checkerboard, neither rotated nor mirrored.
* All 20 sites over the die carry a 20 um pad of their rail on M9, the pads of the top row and the east column
  included, although they reach past the die's edges.

Power and IR drop
-----------------

Power is computed by the sign-off command at the typical corner, with the typical libraries and the typical extraction,
and the static drop with a nominal supply of 0.7 V. Timing is signed off at SS and 0.63 V, so the drop figures are not
taken at the timing corner's supply. The functional workload is the bench run ``+test=workload``, a sustained hit
workload in which every cache reads each cycle, at the release's ``clk`` (1.1 GHz in release 3.0, 1.0 GHz before) and
200 MHz on ``reg_clk``. The shift workload is the bench run ``+test=shift`` with random scan data at the staggered shift
clocks and ``reg_clk`` at 10 ns.

The memories' own views give leakage alone, 1.5 mW for the twelve. The functional run adds for every memory the
specification's power of a memory enabled every cycle, 1.5 pJ an access, which is 1.65 mW at 1.1 GHz and 1.5 mW at
1.0 GHz, and the shift run adds nothing. That memory power is an estimate (see Memory views and estimates).

.. list-table:: Power of one copy in release 3.0 at 1.1 GHz (run record "Release 3.0", the power check's figures)
   :header-rows: 1

   * - Workload
     - Power
     - Memories
     - Clock trees
     - Registers
     - Logic
     - Current in each rail at 0.7 V
     - Density over the die
   * - Functional hits
     - 51.0 mW
     - 21.5 mW, 19.8 mW of it added
     - 8.1 mW
     - 13.4 mW
     - 8.0 mW
     - 72.9 mA
     - 1.25 W/mm2
   * - Shift, random scan data
     - 15.0 mW
     - 1.5 mW
     - 2.1 mW
     - 5.8 mW
     - 5.5 mW
     - 21.4 mA
     - 0.37 W/mm2

.. list-table:: Worst static drop in release 3.0 (run record "Release 3.0")
   :header-rows: 1

   * - Workload
     - Rail
     - Worst drop
     - Limit
     - At (um)
     - Where
   * - Functional hits
     - VDD
     - 0.86% (6.02 mV)
     - 2.4%
     - (133.6, 98.5)
     - Supply pin of ``u_st_tag1``
   * - Functional hits
     - VSS
     - 0.81% (5.69 mV)
     - 2.4%
     - (133.6, 98.2)
     - Supply pin of ``u_st_tag1``
   * - Shift
     - VDD
     - 0.15% (1.04 mV)
     - 2.4%
     - (34.1, 86.1)
     - ``clkbuf_0_u_ingress__00529_``, the root buffer of an ingress gated clock
   * - Shift
     - VSS
     - 0.12% (0.85 mV)
     - 2.4%
     - (227.7, 127.4)
     - ``output1361``, a port buffer on the east edge

Each bump site feeds the current below into its rail. ``make bump-currents`` (``scripts/bump_currents.py``) writes the
table from the static solutions of release 3.0's two whole sign-off runs, and each rail's sites sum to its current in
the power table. A pad is named by its centre.

.. This table is written by scripts/bump_currents.py (make bump-currents); edit the script, not the table.

.. list-table:: Current a bump site feeds in release 3.0, static, at TT
   :header-rows: 1

   * - Workload
     - Rail
     - Pad centre (um)
     - Current (mA)
   * - func
     - VDD
     - (25, 25)
     - 9.57
   * - func
     - VDD
     - (25, 125)
     - 6.34
   * - func
     - VDD
     - (75, 75)
     - 8.70
   * - func
     - VDD
     - (75, 175)
     - 2.21
   * - func
     - VDD
     - (125, 25)
     - 9.69
   * - func
     - VDD
     - (125, 125)
     - 7.76
   * - func
     - VDD
     - (175, 75)
     - 12.00
   * - func
     - VDD
     - (175, 175)
     - 3.56
   * - func
     - VDD
     - (225, 25)
     - 7.26
   * - func
     - VDD
     - (225, 125)
     - 5.80
   * - func
     - VSS
     - (25, 75)
     - 10.58
   * - func
     - VSS
     - (25, 175)
     - 2.99
   * - func
     - VSS
     - (75, 25)
     - 9.09
   * - func
     - VSS
     - (75, 125)
     - 5.68
   * - func
     - VSS
     - (125, 75)
     - 11.90
   * - func
     - VSS
     - (125, 175)
     - 3.04
   * - func
     - VSS
     - (175, 25)
     - 11.72
   * - func
     - VSS
     - (175, 125)
     - 9.06
   * - func
     - VSS
     - (225, 75)
     - 6.58
   * - func
     - VSS
     - (225, 175)
     - 2.25
   * - shift
     - VDD
     - (25, 25)
     - 2.55
   * - shift
     - VDD
     - (25, 125)
     - 3.09
   * - shift
     - VDD
     - (75, 75)
     - 3.28
   * - shift
     - VDD
     - (75, 175)
     - 1.30
   * - shift
     - VDD
     - (125, 25)
     - 1.93
   * - shift
     - VDD
     - (125, 125)
     - 3.01
   * - shift
     - VDD
     - (175, 75)
     - 2.08
   * - shift
     - VDD
     - (175, 175)
     - 1.23
   * - shift
     - VDD
     - (225, 25)
     - 1.21
   * - shift
     - VDD
     - (225, 125)
     - 1.73
   * - shift
     - VSS
     - (25, 75)
     - 3.58
   * - shift
     - VSS
     - (25, 175)
     - 1.46
   * - shift
     - VSS
     - (75, 25)
     - 2.65
   * - shift
     - VSS
     - (75, 125)
     - 3.23
   * - shift
     - VSS
     - (125, 75)
     - 2.38
   * - shift
     - VSS
     - (125, 175)
     - 1.49
   * - shift
     - VSS
     - (175, 25)
     - 1.83
   * - shift
     - VSS
     - (175, 125)
     - 2.58
   * - shift
     - VSS
     - (225, 75)
     - 1.37
   * - shift
     - VSS
     - (225, 175)
     - 0.83

The tables that follow are release 2.0's and 2.1's, at 1.0 GHz.

.. list-table:: Power of one copy (run record "Release 2.0", the power check's figures)
   :header-rows: 1

   * - Workload
     - Power
     - Memories
     - Clock trees
     - Registers
     - Logic
     - Current in each rail at 0.7 V
     - Density over the die
   * - Functional hits
     - 45.7 mW
     - 19.7 mW, 18.0 mW of it added
     - 7.1 mW
     - 12.1 mW
     - 6.7 mW
     - 65.3 mA
     - 1.12 W/mm2
   * - Shift, random scan data
     - 14.9 mW
     - 1.5 mW
     - 2.1 mW
     - 5.8 mW
     - 5.5 mW
     - 21.3 mA
     - 0.36 W/mm2

The whole current of a copy enters through VDD and leaves through VSS, so both rails carry the current in the table,
which is the power divided by the 0.7 V supply. The density is over the die's 40,868 um2.

The limit is a static drop of 3% per rail at 1.25 times the power of each workload. The drop is linear in current,
so sign-off holds 2.4% per rail at the measured power. The sources are the M9 straps under the pads, so the figures
cover the drop inside the block alone. The drops of the levels add, so the chip must keep its budget for the package,
the bumps and its own grid apart from the block's 3%.

.. list-table:: Worst static drop (run record "Release 2.0")
   :header-rows: 1

   * - Workload
     - Rail
     - Worst drop
     - Limit
     - At (um)
     - Where
   * - Functional hits
     - VDD
     - 0.80% (5.58 mV)
     - 2.4%
     - (133.6, 98.5)
     - Supply pin of ``u_st_tag1``, the upper ST tag memory above ``u_st_data``
   * - Functional hits
     - VSS
     - 0.75% (5.27 mV)
     - 2.4%
     - (133.6, 98.2)
     - Supply pin of ``u_st_tag1``
   * - Shift
     - VDD
     - 0.19% (1.31 mV)
     - 2.4%
     - (36.4, 76.4)
     - ``clkbuf_0_u_ingress__00519_``, the root buffer of an ingress gated clock, at the east side of the ingress
       strip
   * - Shift
     - VSS
     - 0.12% (0.84 mV)
     - 2.4%
     - (40.5, 41.0)
     - ``clkbuf_2_1__f_u_ingress__00552_``, a buffer of another ingress gated clock

IR maps
~~~~~~~

Each map gives the worst drop in every 1.5 um square of the die as a share of the 0.7 V supply, on a scale from 0 to
the 2.4% limit, with a ring at the worst node. Squares that hold no node of the grid are grey. They cover the memories,
apart from their supply pins, and the margin outside the core. ``make ir-maps`` draws the maps with
``scripts/ir_map.py`` from the node voltages of the two sign-off runs. The maps are release 3.0's (run record "Release 3.0").

VDD in the functional workload at 51.0 mW, worst 0.86% at (133.6, 98.5) um:

.. image:: ../runs/ir_func_VDD.png
   :alt: Static drop on VDD in the functional hit workload

VSS in the functional workload at 51.0 mW, worst 0.81% at (133.6, 98.2) um:

.. image:: ../runs/ir_func_VSS.png
   :alt: Static drop on VSS in the functional hit workload

VDD in shift at 15.0 mW, worst 0.15% at (34.1, 86.1) um:

.. image:: ../runs/ir_shift_VDD.png
   :alt: Static drop on VDD in the shift workload

VSS in shift at 15.0 mW, worst 0.12% at (227.7, 127.4) um:

.. image:: ../runs/ir_shift_VSS.png
   :alt: Static drop on VSS in the shift workload

In release 3.0 the worst functional drop lies on the supply pins of ``u_st_tag1``, where that memory's 1.65 mW enters
the grid, 28 um from the nearest VDD bump at (125, 125) and 25 um from the nearest VSS bump at (125, 75). The worst
shift drop on VDD lies at the root buffer of an ingress gated clock, 42 um from the VDD bump at (75, 75), and on VSS at
a port buffer on the east edge, 48 um from the VSS bump at (225, 175). Both are far inside the limit, but they hold
only for the bump plan above. A copy placed off the 100 um grid, or with a bump missing over it, has other sources
and needs its own analysis.

Memory views and estimates
--------------------------

The twelve memories are the platform's macros of six types. Each type has one Liberty view, at the typical corner,
with 218 ps from clock to output and 50 ps of setup and hold, and no slow or fast view. Timing at SS and FF therefore
uses the typical view for the memories, with 10% OCV on their arcs where the cells have 5%. The build makes run-time
copies of the six views with the clock-pin energy removed and the timing unchanged, and the flow and sign-off read
these copies. Every figure in the table below rests on these views or on the specification's power of a memory
enabled every cycle, and is an estimate.

.. list-table:: Figures that are estimates because of the memories
   :header-rows: 1

   * - Figure
     - Why
   * - Setup and hold slack of every path into a memory pin or from a memory output to its wrapper's output register,
       at every corner and in every mode. Among them are the stage-4 compare into the data memories' address pins,
       the stage-9 queue-state write-back, and the stage-2 compare and select into ``u_s2_data``.
     - The memory's clock to output, setup and hold come from its typical view at every corner.
   * - Memory power, 19.7 mW of the 45.7 mW of the functional workload and 1.5 mW of the 14.9 mW of shift (run record
       "Release 2.0")
     - The power of a memory enabled every cycle is the specification's estimate, and the leakage comes from the
       typical views.
   * - Every power figure and every static drop of either workload
     - They include the memory power. The worst functional drop lies at a memory's supply pins.

The memory clock pins are clocked about 60 ps ahead of the registers that drive them, 60 to 65 ps at SS on the final
layout (run record "Release 2.0", ``make targets``), so that the memories' 50 ps of hold needs no
buffers. That margin rests on the typical hold figure too.

The 64x28 and 128x64 macros come without a simulation model, and the register files with one whose ports do not
match their LEF. The simulations, the memory BIST on the final netlist among them, therefore use the project's own
models of all six types.

Known limits
------------

The block does not do, or does not guarantee, the following, and the chip's logic and software must allow for it.

* Release 3.0 is not signed off with every check passing. The locked testbench's run ``+test=errors +stray`` fails at
  the ratio of 5.5 between ``clk`` and ``reg_clk`` on its own assumption of a fixed phase (design review DR-48), so
  the sign-off command leaves its bench, gate simulation, coverage and mutant checks open. The same testbench,
  coverage and mutants pass at a whole ratio. Every layout, timing, power and equivalence check passed.
* A register write that the core finished just before ``rst_n`` falls, with its acknowledge still crossing to the
  register side, is answered and then lost to the reset (design review DR-47). Software must write again, after the
  initialization, any register that it wrote while a core reset could fall.

* An unexpected fill response takes one turn of the fill port, two cycles, as a response that is used at once does:
  ``fill_rsp_ready`` is low in the cycle after it is taken, so an expected response offered then waits one cycle.
  The port keeps its rate of one response every two cycles and never waits for the pipeline because of an
  unexpected one (Specification, section "Miss path").
* The block checks a fill response only against the outstanding flag of the slot that its id names. A response whose
  id names a slot with a request outstanding is used as that slot's response, whatever request it answers: a
  misrouted response to a busy slot, a response offered before its slot's request is taken and taken after it, a
  second response to one request once the slot's next request has been taken, and a response to a request made
  before a core reset once the slot has issued a new one. A response displaced in this way is used by the slot's
  following request or discarded, and one from before an ``INV`` can install a descriptor after the command's
  acknowledge. Every other unexpected response (an id of ``MISS_ENTRIES`` or more, a slot with no request
  outstanding, a response in the cycle in which its request is taken) is discarded and logged with cause 8
  (Interface, sections "Fill port" and "Requests that meet").
* Miss throughput is at most eight fetches per slot round trip, because the block keeps at most eight fill requests
  outstanding. A slot's round trip is the responder's latency, from the handshake of a fill request to that of its
  response, plus about 31 cycles in the block when every miss needs only its CD, and about 17 cycles a fetch on
  average over walks of ST, stage-2 and CD (Specification, section "Units"). Throughput is also at most one ST or CD
  fetch every four cycles, the rate at which fills pass the pipeline.
* Invalid and failed descriptors are not cached, so every later message that needs one fetches it again.
* The order of two messages for one queue that arrive on the two ingress ports is free. Only messages from one port
  keep their acceptance order (Interface, section "Order").
* While the ST entry of a waiting message is not known, every later message of every guest waits behind it.
* An invalidation closes ingress for every guest until every earlier message has been written or dropped, every write
  has its response and no fetch is outstanding, so it lasts as long as the slowest outstanding fill and write
  response (Specification, section "Drops and invalidation").
* A slave that holds back more than 127 write responses slows the pipeline.
* The block is an AXI write master only, with no read channels. Every write is one 16-byte INCR beat with fixed
  ``axi_awcache`` and ``axi_awqos``. ``CTRL.SECURE`` makes the writes of every queue Secure or Non-secure alike,
  and it can change only while the block is disabled and idle.
* ASID and S1BASE are held with each CD and not used by the block.
* Descriptor addresses are formed modulo 2\ :sup:`48`, and bits 7:1 of ``fill_rsp_data`` are not read.
* Which messages see the old and which the new value of a queue register written while messages for that queue are
  in flight is free (Interface, section "Register accesses that reach the pipeline").
* ``clk`` must run at 690 MHz or faster, 3.45 times ``reg_clk`` at 200 MHz, in the functional mode.
* Every neighbour on a core-clock interface must be reset with ``rst_n``. Transfers in flight at a core reset are
  abandoned, and nothing issued before it is answered after it.
* The memory test overwrites every memory and leaves every queue disabled, so software programs the queues again
  after it.
* ``MSG_COUNT``, ``WRITE_COUNT``, ``DROP_COUNT`` and ``FETCH_COUNT`` wrap, ``ERR_COUNT`` and ``QSTAT.DROPS`` saturate,
  and the error log keeps only the first error until software clears it.
* ``STATUS.IDLE`` follows the units two cycles late and reads 0 while the block initializes.
* In the functional mode ``scan_out`` follows the last cell of its chain, and its value carries no meaning.
* The drop figures cover the block alone, on the bump plan of Placement and bumps, and every figure that rests on the
  memories is an estimate (see Memory views and estimates).
* Each release is signed off by its own release run. For release 2.0, ``make signoff`` on a clean checkout of commit
  ``20dafa8`` gave ``SIGNOFF PASS`` in a whole run with the functional workload and in one with the shift workload
  (run record "Release 2.0"). For release 2.1, ``make signoff-eco`` on a clean checkout of commit ``484b597`` did the
  same (run record "Release 2.1").

Hand-off
--------

The views of release 2.0 come from its release run (``make handoff`` and ``make handoff-check`` on a clean checkout of
``20dafa8``: 49 of 49 passed, the timing models' port budgets within 0.83 ps of the final database at SS). Those of
release 1.1 come from its release commit (``make eco-handoff`` and ``make eco-handoff-check`` at ``8471b22``). The rest
of this section holds for both.

``make handoff`` writes every view but the IR maps to ``build/handoff/`` from the final database, and
``make handoff-check`` reads each one back in the router and the timer (run record "Hand-off views of the final layout"). The timing
models are written one corner a session, from the functional constraints without their driving cells, so that a
driver is not counted twice at the top. The SDC of each mode is written as the final database resolves it, with each
port budget's reference register named, and is checked to hold plain constraints only. The IR maps are committed as
``runs/ir_func_VDD.png``, ``runs/ir_func_VSS.png``, ``runs/ir_shift_VDD.png`` and ``runs/ir_shift_VSS.png``
(``make ir-maps``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``gqr_top.gds``
     - The routed block merged with the standard-cell layouts. The memories are abstracts only, with no layout
       inside them.
   * - LEF
     - ``gqr_top.lef``
     - The abstract: signal pins on their edges and layers, obstructions on M1 to M7, and the M8 and M9 grid as
       supply pins
   * - Liberty
     - ``gqr_top_ss.lib``, ``gqr_top_ff.lib``, ``gqr_top_tt.lib``
     - Port timing of the block in the functional mode at SS, FF and TT, from the final extracted layout
   * - Netlist
     - ``gqr_top.v``, ``gqr_top_physical.v``
     - The routed netlist with scan chains and lockup latches, without and with taps, fillers and decaps
   * - SPEF
     - ``gqr_top.spef``
     - The extracted parasitics of the routed block. The kit has one set of extraction rules, so the one file
       serves every corner.
   * - SDC
     - ``gqr_top_func.sdc``, ``gqr_top_shift.sdc``, ``gqr_top_capture.sdc``
     - Constraints of each mode with every value resolved, no procedure, no sourced file and no path of the build
       machine
   * - Chain description
     - ``gqr_top_scan_chains.csv``, ``gqr_top_scan_chains.json``
     - One row per chain and per segment between lockup latches, and the cell order, as section "Test controller"
       gives them
   * - Notes
     - ``gqr_top_notes.rst``
     - What the views hold and leave out
   * - IR maps
     - ``runs/ir_*.png``
     - Static IR drop of the functional and shift workloads
