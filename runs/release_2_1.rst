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

ECO as built
------------

The ECO stage (``make eco-layout``, the script in ``tools/``) reads release 2.0's final database, makes the
connections of the table and routes the changed nets in one session of the router, with no placement, sizing or
repair. On 12 threads it takes under a minute. Its report (``build/eco/flow/reports/asap7/gqr/base/6_0_eco.rpt``)::

    eco: 33 nets connected anew, 21 tie nets left without a load
    eco: overflow 0.0 edges 0 violations 0 setup 74.78762817382812 hold 6.9696044921875 tns 0.0
    [INFO DRT-9905] check_wiring: 0 faults.

Three builds came before it, and each failed a check:

- The first routed every changed net on M2 to M5. The frozen check then found five M5-M6 vias gone, on existing
  nets whose wires had reached M6 (``_01070_``, ``net19195``, ``u_reg_core._0540_``, ``u_reg_core._0926_`` and the
  QN net of ``write_secure``'s flop). Unrestricted, the router took M6 and M7 for new branches. The fix was the
  layer rule of the plan and taps with the same function whose wires stay below M6.
- The second destroyed the freed tie nets. The sign-off command counts a cell without any connection as removed,
  so ``cells_removed`` read 22. The ties now stay on their nets.
- The third used ``net7509`` as the reset and cleared SECURE on a write to ``ST_BASE_LO`` (design review DR-43). The
  sign-off command's equiv and rtl checks failed on ``access_err``, ``access_rdata[1]`` and ``axi_awprot[1]``.

.. list-table:: Plan against the built layout (``scripts/eco_nets.py --routed`` on the ECO's final DEF)
   :header-rows: 1

   * - Item
     - Plan
     - Built
   * - Spare cells used
     - 21 in five clusters
     - 21, the table's, no cell added, removed, moved or resized (frozen check)
   * - Nets connected anew
     - 33 (19 new, 13 existing, the port's net)
     - 33
   * - Nets rerouted
     - 53
     - 53 (``nets_rerouted``)
   * - ``secure_east1``, ``secure_east2``, ``secure_east3``
     - 54, 54 and 89 um
     - 54.5, 112.9 and 88.9 um routed (the second detours round the stream-table memories)
   * - ``axi_awprot[1]``
     - 34 um
     - 33.9 um
   * - Layers of the new wires
     - M2 to M5, M1 for pins
     - M1 to M5; M6 to M9 and V5 to V8 unchanged (frozen check, 0 changes each)

Timing of the new paths in the ECO stage's own report (func, both corners in one session):

.. list-table:: New paths after the ECO
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - SECURE (``spare_reg_core_SDFHx1_0``)
     - +344.3 ps
     - +72.7 ps
   * - ``access_err``
     - +139.1 ps
     - +73.6 ps
   * - ``access_rdata[1]``
     - +119.9 ps
     - +84.8 ps
   * - ``write_secure`` (``spare_axi_writer_SDFHx1_0``)
     - +378.7 ps
     - +187.8 ps
   * - ``axi_awprot[1]`` (550 ps output budget)
     - +185.8 ps
     - +61.0 ps

The slews at the loads of the long nets at SS are 101, 161 and 135 ps on ``secure_east1`` to ``secure_east3`` and
115 ps on ``axi_awprot[1]``, against the library's 320 ps, with at most 17.4 fF on a driver (design review's
working of the built layout).

GDS layers
~~~~~~~~~~

``scripts/gds_compare.py --by-layer`` compares every layer of release 2.0's and release 2.1's GDS, hierarchy
resolved, by the XOR of their shapes. The layers whose shapes differ are the masks that a fab makes again:

.. list-table:: GDS layers whose shapes differ, release 2.0 against release 2.1 (42 layers compared)
   :header-rows: 1

   * - Layer
     - Shapes that differ
     - Area of the difference (um2)
   * - M2 (20/0)
     - 319
     - 1.776
   * - V1 (21/0)
     - 98
     - 0.032
   * - V2 (25/0)
     - 138
     - 0.045
   * - M3 (30/0)
     - 349
     - 1.282
   * - V3 (35/0)
     - 98
     - 0.042
   * - M4 (40/0)
     - 339
     - 9.597
   * - V4 (45/0)
     - 129
     - 0.074
   * - M5 (50/0)
     - 192
     - 4.121

Eight masks change: M2 to M5 and V1 to V4. Every base layer, M1 and M6 to M9 with their vias are release 2.0's. The
two GDS files compared are those of one build; the release run's ECO GDS differs from that build's in its date stamps
only (``scripts/gds_compare.py``).

Equivalence
-----------

The project's proof of release 2.1 is made in two steps, each of which passes only with exit 0:

.. list-table:: Proof of release 2.1
   :header-rows: 1

   * - Step
     - Result
   * - Patched RTL against its synthesized netlist (``make eco-synth-equivalence``), mode replace with the synthesis
       stages as hints
     - EQUIVALENT, 20 s
   * - Connection table on release 2.0's netlist against that netlist (``make eco-plan-equivalence``), register by
       register
     - EQUIVALENT, 74 s in all
   * - ECO's final netlist against that netlist (``make eco-equivalence``), register by register
     - EQUIVALENT, 67 s in all (42 s of proof)
   * - The same on a copy with the XOR2 of the refusal fed from the inverted write data bit
       (``make eco-equivalence-fault``, ``tests/cases/eco_fault_connection.tsv``)
     - NOT-EQUIVALENT (exit 1), as it must be

The second step reads a copy of the netlist in which the two spare flops carry the names of the registers they hold
(``eco/secure_registers.tsv``), and in which the four lockup latches and the 22 unused spare flops, whose outputs
reach only scan inputs, give 0. A single-step proof of the layout's netlist against the RTL, in the mode of release
2.0's proof with release 2.0's synthesis stages as hints, ended without an answer ("no relation between the registers
was found") on the table with the wrong reset tap, and was stopped after 11 minutes without an answer on the
corrected one. With the 2.1 synthesis stages as hints it also ended without an answer. The sign-off command's equiv
and rtl checks pass on the layout.

Testbench
---------

``eco/secure_tb.patch`` adds the test ``+secure`` (run with ``+test=registers`` and alone) and checks of
``axi_awprot`` in every cycle. On release 2.0's RTL every one of the 12 runs fails, first on "axi_awprot 000 with
CTRL.SECURE 0" 17.5 ns after reset; with that check turned off in a local copy, ``+test=secure`` and
``+test=registers`` fail on ID 0x47515201, CTRL reads without bit 1, refused writes without ``reg_err`` and writes
without 3'b010. The two weaknesses that release 1.1 listed are closed: each of the 18 attempts of the early response
now holds ``axi_awready`` until ingress stays closed, so that the response waits, and fails when it is not used (18
of 18 used, against 5 of 18 in release 2.0's bench), and ``tb/gqr_tb_reuse.svh`` tests the "used after reuse" halves
of the known limits. Neither found a fault in the RTL.

``eco/run_mutants.sh`` runs ``+test=secure`` on each of the 11 mutants of ``eco/mutants`` and kills 11 of 11 (6 min
50 s at 4 jobs); a run with a comment-only and an empty mutant exits 1 with "0 of 2 faults killed". The sign-off
command's own mutants on release 2.1 kill 29 of 30, 20 of 20 in control, none of them in the new logic. Coverage is
100% of 1,564 lines and 99.57% of branches (700 of 703), the three missed branches being release 2.0's in
``gqr_cache_sweep``.

Release run
-----------

``make signoff-eco THREADS=12`` on a fresh clone of ``484b597`` with an empty build folder, nothing else heavy on the
machine, exit 0 after 2 h 12 min (11:44 to 13:56). It built release 2.0's layout (its DEF and netlist byte for byte
equal to the development build's), applied the ECO (the same DEF as the development build's) and ran:

.. list-table:: Release run of release 2.1
   :header-rows: 1

   * - Step
     - Result
   * - Whole sign-off run, functional workload
     - ``SIGNOFF PASS gqr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
   * - Whole sign-off run, shift workload
     - ``SIGNOFF PASS gqr: 29 passed``, the same
   * - Frozen check and goals
     - 14 of 14 items, ``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=53``;
       ``setup_slack_ns`` 0.0783 against 0.050
   * - Scan shift simulation
     - ``SCAN SHIFT PASS``, 20,041 scan flops in 16 chains
   * - Reset check
     - ``rtl: XCHECK PASS``, ``netlist: XCHECK PASS``
   * - Project proof and planted fault
     - both steps EQUIVALENT; the planted copy NOT-EQUIVALENT (exit 1)
   * - Target script
     - 41 of 41
   * - IR maps, hand-off views and read-back
     - drawn; 49 of 49 checks

.. list-table:: Before and after, release 2.0 (release run of ``20dafa8``) against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup func SS / TT / FF
     - +77.8 / +184.4 / +241.3 ps
     - +78.3 / +184.1 / +240.3 ps
   * - Hold SS / TT / FF, every mode
     - +24.4 / +15.5 / +6.5 ps
     - +24.4 / +15.5 / +6.5 ps
   * - Setup shift, capture at SS
     - +1,604.3, +4,468.1 ps
     - +1,604.3, +4,468.0 ps
   * - Power func, shift
     - 45.69, 14.89 mW
     - 45.69, 14.89 mW
   * - Drop func VDD / VSS, shift VDD / VSS
     - 0.80 / 0.75%, 0.19 / 0.12%
     - 0.80 / 0.75%, 0.19 / 0.12%
   * - Cells synthesized, placed
     - 81,392, 103,314
     - 81,367 (release 2.1's RTL), 103,314 (release 2.0's cells)
   * - SLVT, hold buffers
     - 9.2%, 2.77%
     - 9.2%, 2.77%
   * - Chains, groups, skew
     - 16 of 1,252 and 1,253; 23.6 to 26.4%; 22.0 to 45.4 ps at SS
     - the same
   * - Coverage, mutants
     - 100% and 99.57%; 29 of 30, 20 of 20
     - 100% and 99.57%; 29 of 30, 20 of 20, and 11 of 11 of the change
   * - Spare cells
     - 336 free
     - 21 in use, 315 free

Setup moved by +0.5 ps at SS and hold not at all, since no cell moved and only the 53 nets changed. Not run in the
release run: ``make check-floorplan`` (no cell moved, so the placed design is release 2.0's) and the CI flow.

Open
----

- The proof is in two steps, and a single-step proof against the RTL ended without an answer (section
  "Equivalence").
- ``eco/run_mutants.sh`` takes about 7 minutes at 4 jobs.
- The register file's cluster keeps only an XOR2x2 and a BUFx2 (integration notes, "Spare cells").
