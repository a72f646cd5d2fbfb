Release 2.1
===========

Release 2.1 is release 2.0's routed database with one functional change, made in the metal layers alone. The queue
writes of release 2.0 carry ``axi_awprot`` = 3'b000, which the system's interconnect treats as Secure, while the
guest queues lie in Non-secure memory. Release 2.1 adds ``CTRL.SECURE`` and drives ``axi_awprot[1]`` from it, so that
the writes are Non-secure after reset, and reads revision 0x03 in ``ID`` (Interface, sections "Queue writes" and
"Registers"). The RTL change is ``eco/secure_rtl.patch`` on release 2.0's RTL, and the layout change is the
connection table ``eco/secure_connections.tsv`` on release 2.0's spare cells.

ECO plan
--------

The plan was written before the layout was changed. It maps the patch's logic onto the spare clusters that release
2.0 placed in every unit region (Specification, section "Floorplan"), each of 13 gates (NAND2, NOR2, XOR2 and INV in
drives 1 and 2, AOI22, OAI22, AND2, OR2 and BUF) and one scan flop, every input on a tie cell of its own.

Logic
~~~~~

The patch adds two registers and changes two next-state functions and the value of one output.

.. list-table:: Changed logic
   :header-rows: 1

   * - Function
     - RTL
     - Gates
   * - SECURE, next state
     - ``reset_n ? (load ? wdata[1] : secure) : 0``, with load the CTRL write under the memory-test rule
     - NAND2 (CTRL write, inverted), NAND2 (rule, inverted), NOR2 (load), OR2 (load inverted), INV (write data
       bit 1 inverted), OAI22 (the hold multiplexer, fed with the inverted data bit and the flop's QN), AND2
       (synchronous reset)
   * - ``access_err``, next state
     - release 2.0's value, or a CTRL write under no rule whose bit 1 differs from SECURE
     - XOR2 (bit 1 equal to SECURE), NOR2 (CTRL write and a change), AOI22 with INV (release 2.0's value or a refused
       change)
   * - ``access_rdata[1]``, next state
     - release 2.0's value, or a read of ``ID``, or a read of ``CTRL`` while SECURE is 1
     - AOI22 (neither ``ID`` nor ``CTRL`` with SECURE 1), NAND2 (no read taken in the idle state), INV (release
       2.0's value inverted), OAI22 (the next value)
   * - ``write_secure``
     - SECURE, one cycle later
     - scan flop, fed through one INV and two BUF repeaters
   * - ``axi_awprot[1]``
     - ``!write_secure``
     - the flop's QN through one BUF

Spare cells
~~~~~~~~~~~

.. list-table:: Spare cells used, by cluster
   :header-rows: 1

   * - Cluster (region, place)
     - Cells used
     - Left
   * - ``spare_reg_core_*_0`` (register file, 66.6 / 13.8 um)
     - SDFHx1 (SECURE), NAND2x1, NAND2x2, NOR2x1, NOR2x2, OR2x2, OAI22x1, AND2x2, XOR2x1, AOI22x1, INVx1, INVx2
     - XOR2x2, BUFx2
   * - ``spare_miss_tracker_*_11`` (miss tracker, 102.5 / 13.8 um, the nearest cluster east of the register file)
     - AOI22x1, NAND2x1, INVx1, OAI22x1 (read-back), INVx2 (first repeater, whose output also serves the
       read-back as SECURE)
     - SDFHx1 and eight gates
   * - ``spare_st_cache_*_0`` (stream-table cache, 117.6 / 53.7 um)
     - BUFx2 (second repeater)
     - SDFHx1 and twelve gates
   * - ``spare_cd_cache_*_0`` (context-descriptor cache, 166.6 / 57.8 um)
     - BUFx2 (third repeater)
     - SDFHx1 and twelve gates
   * - ``spare_axi_writer_*_0`` (write master, 214.5 / 100.2 um)
     - SDFHx1 (``write_secure``), BUFx2 (port driver)
     - twelve gates

The 21 cells used free the 21 tie cells of their inputs. Each tie stays on its net, which loses its load and its
wire, so that every cell keeps a connection. The tie cell ``gqr_top_20``, which drives ``axi_awprot[1]`` in release
2.0, moves to a net of its own without a load. No cell is added, removed, moved or resized.

Existing nets
~~~~~~~~~~~~~

The gates tap these nets of release 2.0's final netlist. Each was found by its function over the registers'
outputs, and the table applied to release 2.0's netlist is proved equal to release 2.1's RTL before any layout change
(``make eco-plan-equivalence``, section "Equivalence"). Their setup slack at SS before the change was read on release
2.0's final database with its parasitics.

.. list-table:: Taps
   :header-rows: 1

   * - Net
     - Function
     - Driver
     - Setup slack before
   * - ``u_reg_core._0719_``
     - a register access is taken in the idle state, is a write and is not a queue register (``direct_write``)
     - AND3x2
     - +279 ps
   * - ``u_reg_core._0945_``
     - the address is ``CTRL`` (for the write and for the read-back)
     - AND3x1
     - +494 ps
   * - ``u_reg_core._0551_``
     - ENABLE is 0 and the block is idle
     - INVxp33
     - +518 ps
   * - ``u_reg_core._0546_``
     - no memory test runs
     - AND2x2
     - +434 ps
   * - ``_13694_``
     - write data bit 1 (the inverse of the QN of ``u_reg_port.access_wdata_q[1]``)
     - INVx1
     - +257 ps
   * - ``net18095``
     - the core's synchronous reset, 1 outside reset
     - INVx1 at the end of a chain of buffers and inverters from the reset's test multiplexer
     - +476 ps
   * - ``u_reg_core._1282_``
     - release 2.0's next value of ``access_err``, cut from the flop's D
     - AO32x1
     - +268 ps
   * - ``u_reg_core._0925_``
     - the address is ``ID``
     - AND3x1
     - +273 ps
   * - ``u_reg_core._0539_``, ``_10445_``
     - an access is taken in the idle state; it is a read (QN of ``u_reg_port.access_write_q``)
     - AND2x2, SDFHx1
     - +219 ps, +260 ps
   * - ``u_reg_core._1303_``
     - release 2.0's next value of ``access_rdata[1]``, cut from the flop's D
     - AO32x1
     - +261 ps
   * - ``axi_awprot[1]``
     - the port's net, on the tie cell ``gqr_top_20``
     - TIELOx1
     - none (constant)

Registers and scan
~~~~~~~~~~~~~~~~~~

SECURE is the spare scan flop ``spare_reg_core_SDFHx1_0`` of the register file's cluster. It is a sink of the
free-running tree of clock group 3 (``u_clock_mux3``, shift clock ``scan_clk3``), the group of the register file's
own flops, and stands at place 482 of chain 12's 1,252 flops. Like every register of the design it has no reset pin:
the AND2 of its next-state logic clears it while the core's synchronous reset is active, as the reset clears ENABLE.

``write_secure`` is the spare scan flop ``spare_axi_writer_SDFHx1_0`` of the write master's cluster, on the tree of
clock group 1 (``scan_clk1``) like the write master's registers, at place 143 of chain 5's 1,253 flops. It has no
reset: it follows SECURE one cycle later, from the second edge of a reset.

Only D of each flop changes. SI, SE, CLK and the QN net that feeds the next flop of the chain keep their
connections, so both chains stay as the chain description gives them. In shift both flops pass the chain's data as
before. In capture each takes its new next state, which the capture constraints time like every other functional
path.

Nets, repeaters and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lengths are the spread of each net's pins (half the perimeter of the box around them) on release 2.0's placement.
Budgets are those of ``func`` at SS with 5% OCV and 30 ps setup uncertainty, and 8 ps hold uncertainty at FF.

.. list-table:: New nets
   :header-rows: 1

   * - Net
     - From, to
     - Length
     - Budget and check
   * - the eleven nets of SECURE's logic and of the error (``secure_*``, ``wdata1_n``, ``access_err_next*``)
     - inside the register file's cluster, to ``access_err`` 15 um away
     - 0.3 to 14.7 um
     - setup: the taps' +257 ps leave room for the five gate levels added; hold at FF: at least two gates after a
       flop
   * - ``read_bit1_clear``, ``read_capture_n``, ``access_rdata1_old_n``, ``access_rdata1_next``
     - inside the miss tracker's cluster, 25 um back to ``access_rdata[1]``
     - 0.4 to 24.6 um
     - setup: +219 ps before, less two gate levels, 50 um of taps and 25 um of return
   * - ``secure_east1`` (INVx2), ``secure_east2`` (BUFx2), ``secure_east3`` (BUFx2)
     - SECURE's QN to ``write_secure``'s D through the three repeaters
     - 54, 54 and 89 um
     - setup: a register-to-register path of 1 ns across the die; slew at SS under the library's 320 ps limit,
       with each repeater driving under 20 fF
   * - ``axi_awprot[1]``
     - BUFx2 beside ``write_secure`` to the east edge pin
     - 34 um
     - the write master's output budget of 550 ps, like ``axi_awvalid`` (+191.7 ps in release 2.0)

A single SECURE register at the port would put 250 um of wire and its repeaters into the 550 ps output budget, with
the clock's 330 ps latency before it. The copy beside the port takes the long route out of the output budget.

Layers
~~~~~~

The new nets route on M2 to M5, with M1 for pin access. A net that gains or loses a pin is routed on M2 to M5 too,
or up to the highest layer of its wires in release 2.0 where that is higher, so that the router can keep those
wires. Of the existing nets only the QN net of ``write_secure``'s flop has M6 wire. The taps were chosen among
nets with the same function for wires below M6 (the reset net ``net18095`` and the capture net
``u_reg_core._0539_`` in place of nets with M6 wire, and the write data bit taken true and inverted in the
cluster). The frozen check keeps M6 to M9 and the vias from V5 up as release 2.0's.

Counts
~~~~~~

The change connects 33 nets anew: 19 new nets, 13 existing nets that gain or lose a pin, and the port's net. 32 of
them are routed, since the net of the port's old tie has no load. The 21 tie nets lose their wires. That makes 53
nets whose wires change, the sign-off configuration's bound on ``nets_rerouted``.
