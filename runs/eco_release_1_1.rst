ECO of release 1.1
==================

Release 1.1 is release 1.0's routed database with one functional ECO: a fill response whose id is
``MISS_ENTRIES`` or more, or names a fetch slot with no request outstanding, is discarded and logged with cause 8
(Interface, section "Fill port"). Release 1.0 had no spare cells, so this is an all-layer ECO. New cells are placed
in free sites near their loads, every start cell is locked in its place and kept at its size, and the router
routes the nets that changed. The RTL and the testbench of release 1.0 stay as they are. ``eco/`` holds their
patches, which ``make eco-src`` applies to a copy, and the scripts of the ECO.

How the ECO is made
-------------------

1. The patched RTL is synthesized with release 1.0's script and constraints (``make eco-synth``). Its netlist has
   the same register names as release 1.0's, and 16 more registers.
2. ``eco/cones.py`` takes from that netlist the next-state logic of the registers that the patch adds or changes,
   listed in ``eco/cones.txt``, back to register outputs and ports. Buffers are left out.
3. ``eco/stray_response.tcl`` makes the edits on release 1.0's final database. The new registers become scan flops on
   the clock leaf, scan enable and chain of a register of their unit and clock, and are stitched in right after it.
   The cones are built and joined to the start registers by name. The response register's functional loads move
   behind one gate with the known flag. Where a start register of the fetch slots now also feeds new logic, it does
   so through a buffer of its own. Each new cell is placed at the mean of its neighbours, and the old next-state
   gates are removed once nothing reads them.
4. The router pass (``tools/eco_stray.tcl``) locks every start cell, sets start cells and untouched start nets
   dont_touch, places and routes the changes, and repairs the new paths to 40 ps of setup margin, the margin
   that release 1.0 has. One pass follows for each of the shift and capture modes.
5. The flow's own finishing steps write the final database, DEF, netlist, parasitics and GDS
   (``make eco-gds``).

``make signoff-eco`` does all of it from a clean checkout: release 1.0's flow to its final database, the ECO, the
two whole sign-off runs of ``signoff/gqr_eco.toml``, and the project's own checks on the ECO's layout.

Runs that decided the ECO
-------------------------

The slacks below are the router pass's own, on the flow's extraction at the slow corner in the functional mode.
Release 1.0's final database reads +37.0 ps of setup and +8.7 ps of hold there.

.. list-table::
   :header-rows: 1

   * - Run
     - After the edits (ps)
     - After repair (ps)
     - Cause and fix
   * - First ECO, the check at the port
     - -749.0
     - -750.4, and 1,533 hold buffers added across the block
     - The ``ERR_COUNT`` cone's last gates sat 30 um from their flops, drawn to the middle of the die by the reset
       tree, and their nets were 47 to 56 um long. Repair padded 1,533 scan paths that met hold by less than its 5 ps
       margin. Fix: a cell is placed from the drivers of its inputs and the loads of its outputs, wide nets count
       by their driver only, and start cells and untouched start nets are dont_touch during repair.
   * - The same, with those fixes
     - -447.6
     - -352.8, 17 hold buffers
     - The worst path ran from ``fill_rsp_id[1]`` through the flag selection to ``outstanding[2]``, nine gates in the
       415 ps that the port leaves, and the selection also stood between ``fill_rsp_valid`` and the response
       register's valid and ready flops, which take it with 145 ps to spare on release 1.0's layout. Placing the
       cone again until it was compact gave -436.7 ps. Fix: the check moved behind the response register
       (Specification, section "Miss path"), the flags clear on a five-bit id compare that needs no selection, and
       the repair keeps to the cells that synthesis may use.
   * - The check behind the response register
     - -140.3
     - +2.3, then +24.9 with a 40 ps setup margin
     - The worst path at the 40 ps margin was release 1.0's own, from ``response_walker[2]`` to ``phase[4][1]``,
       slower because the new logic loaded ``response_walker``. Fix: a start register of the fetch slots drives the
       new logic through a buffer of its own (13 buffers).
   * - With the buffers
     - -154.2
     - +34.4
     - The sign-off command's equiv check then found 36 registers whose next state differed: ``error_sid`` and
       ``error_ssid``, which the patched RTL loads with 0 when a stray alone is logged. Fix: both joined the list of
       changed registers.
   * - Final ECO
     - -154.2
     - +34.6, hold +8.7
     - equiv and rtl pass (20,020 registers), the project's equivalence proof passes. This is the layout of the release run.

The first form of the change kept ``fill_rsp_ready`` high for a stray response. The form that met timing takes a
stray into the response register and drops it in the next cycle, so a stray takes one turn of the port, two cycles,
like a response that is used at once. The change request asked that the port never stall on a stray; this is
written as a known limit with its reason (design review DR-27).

Edits of the final ECO
----------------------

From the edit pass's log (``ECO-0011``, ``ECO-0012``) and the sign-off command's frozen check:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Bound in ``signoff/gqr_eco.toml``
   * - Registers added
     - 16 (8 outstanding flags, the known flag, the stray event and its 5-bit id, bit 3 of the error cause)
     - within the cells added
   * - Cells added
     - 399: 16 registers, 367 cone gates, the held-response gate, 13 buffers and 2 hold buffers of the repair
     - 430
   * - Cells removed
     - 237 of the 355 gates in the old next-state logic of the 64 changed registers
     - 355
   * - Start cells moved or resized
     - 0 and 0
     - 0 and 0
   * - Nets rerouted
     - 1,032 (924 touched by the edits)
     - 1,100

Each new flop joins the chain of the register whose clock leaf it takes, so no chain crosses a group that it did
not cross before, and no lockup latch was added. The chains are now 1,250 to 1,259 flops long (0.7% apart), with
20,017 scan flops.

Equivalence
-----------

The sign-off command's equiv check compares the ECO's final netlist with the patched RTL's synthesized netlist, and
its rtl check with the patched RTL. ``make eco-equivalence`` proves the final netlist equal to the patched
synthesized netlist register by register, with ``scan_en`` held at 0, the scan outputs left out of both and the four
lockup latches taken out of the final netlist's copy: equivalent in about two minutes on the release run's layout.
``make eco-equivalence-fault`` runs the same proof on a copy whose held-response gate is an AND and ends not
equivalent. A proof against the patched RTL itself in the mode that release 1.0's proof uses, with registers free,
ended without an answer twice (no relation found between the registers after 10 and 30 minutes), on the
layout before and after the ``error_sid`` fix.

Release 1.0 still builds as it was
----------------------------------

``make gds THREADS=4`` on a fresh clone of commit ``d1a1e5a``, which holds the ECO, gave release 1.0's files byte for
byte: ``6_final.def`` (SHA-256 ``e7fd429f...``), ``6_final.v`` (``b68cea2a...``) and the synthesized netlist
(``c31281a5...``) equal those of a build of commit ``48ac2b5``.

Synthesis of the patched RTL prints the four warning classes of release 1.0's synthesis and no other (tools' log
excerpts).

Spares for the next implementation
----------------------------------

This ECO needed 16 flops and about 380 gates, most of them the copied cones of the error count and the register
read path. A metal-only ECO of that size is out of reach of spare cells. For small fixes the next full
implementation should carry, in each of its eight placement regions, two scan flops left free for the clock tree
and a set of 24 gates (NAND2, NOR2, AOI22, OAI22, AND2, OR2, XOR2, INV and BUF of drive 1 and 2, with their inputs
tied), about 0.4% of the cell area, placed after global placement and kept dont_touch but for the flops.

Release run
-----------

``make signoff-eco THREADS=12`` on a fresh clone of commit ``8471b22`` with an empty build folder built release
1.0's layout, the ECO and its GDS, and ran the two whole sign-off runs of ``signoff/gqr_eco.toml``. The whole run
with the functional workload took 61 min and ended ``SIGNOFF PASS gqr: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  structure    7 of 7 items passed, 109 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  design       14 of 14 items passed, 250 s
    PASS  frozen       7 of 7 items passed, 381 s
    PASS  coverage     6 of 6 items passed, 431 s
    PASS  crossings    8 of 8 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 594 s
    PASS  lvs          7 of 7 items passed, 624 s
    PASS  equiv        6 of 6 items passed, 645 s
    PASS  macros       27 of 27 items passed, 650 s
    PASS  parasitics   3 of 3 items passed, 729 s
    PASS  electrical   19 of 19 items passed, 730 s
    PASS  slack        54 of 54 items passed, 738 s
    PASS  corners      14 of 14 items passed, 739 s
    PASS  rtl          6 of 6 items passed, 928 s
    PASS  gatesim      24 of 24 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 1282 s
    PASS  routing      5 of 5 items passed, 1379 s
    PASS  power        4 of 4 items passed, 1433 s
    PASS  ir           2 of 2 items passed, 1572 s
    PASS  exceptions   3 of 3 items passed, 3670 s
    PASS  constrained  26 of 26 items passed, 3672 s
    PASS  clocks       33 of 33 items passed, 3673 s
    PASS  sdc          33 of 33 items passed, 3673 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared

The whole run with the shift workload was killed by the kernel for lack of memory after its bench check, because a
slack run on release 1.0's build and a CI run shared the machine with it (the make target then exited 2). It was run
again alone on the same build (``signoff run signoff/gqr_eco.toml -j 12 -D workload=shift --record --out
build/signoff/gqr_eco_shift -v``) and ended ``SIGNOFF PASS gqr: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` after 57 min, with the same items passing as in the functional run and the shift workload's power
13.61 mW and drop 0.13% on both rails.

Beside the whole runs, the make target ran the project's checks on the ECO's layout: the scan shift simulation
passed through all 16 chains (20,017 scan flops, ``SCAN SHIFT PASS`` at both scan clock lags), the four-state reset
check passed on the patched RTL and its synthesized netlist (``XCHECK PASS`` on both), and the hand-off views and
their read-back passed 49 of 49, with the shift through every chain as the hand-off's description gives it. The
target script passed 39 of 40 figures at first, the shift workload's drop missing with its run, and 41 of 41 once ``make eco-targets`` ran again after the shift run.
``make eco-equivalence`` on the release run's layout proved the final netlist equal to the patched synthesized
netlist.

Timing, power and drop before and after
---------------------------------------

Release 1.0: the release run of commit ``07d716d``. Release 1.1: the release run of commit ``8471b22``
(``make signoff-eco THREADS=12`` on a clean checkout). Both from the sign-off command's whole runs, at 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, func, SS / TT / FF (ps)
     - +35.3 / +163.6 / +224.4
     - +33.2 / +163.6 / +225.4
   * - Setup, shift, SS / TT / FF (ps)
     - +1,556.9 / +1,848.0 / +1,994.3
     - +1,553.7 / +1,845.8 / +1,994.1
   * - Setup, capture, SS / TT / FF (ps)
     - +4,414.0 / +4,582.7 / +4,675.1
     - +4,413.2 / +4,582.2 / +4,674.7
   * - Hold, every mode, SS / TT / FF (ps)
     - +20.4 / +16.0 / +7.8
     - +20.4 / +16.0 / +7.8
   * - Power and static drop, functional workload
     - 44.59 mW, VDD 0.77%, VSS 0.75%
     - 44.63 mW, VDD 0.77% (5.40 mV), VSS 0.75% (5.25 mV)
   * - Power and static drop, shift workload
     - 13.57 mW, VDD 0.13%, VSS 0.13%
     - 13.61 mW, VDD 0.13% (0.90 mV), VSS 0.13% (0.94 mV)
   * - SLVT share of instances
     - 4.0%
     - 4.1% (4,004 of 98,694)
   * - Hold buffers, both modes
     - 2.25% of cell area
     - 2.25% (349.7 um2)
   * - Chains
     - 16 of 1,250 and 1,251 flops
     - 16 of 1,250 to 1,259 flops, 4 lockup latches

Every figure that got worse has its cause in the clock, not in the ECO's logic. The worst functional and shift
setup paths are release 1.0's own, from ``axi_bvalid`` to the write master's response queue and from
``u_miss_tracker.move_tail_slot[2]`` to ``list_head[51]``, and their data paths are unchanged to 0.1 ps. That was
read from the sign-off command's path reports of the release run against those of ``signoff run signoff/gqr.toml
--only slack`` on release 1.0's build of this session, which gives +35.3 and +1,556.9 ps as before.

* Functional setup, -2.1 ps: the constraints time each port from the clock arrival of the register nearest the
  mean arrival. The 16 new sinks moved the mean, and the reference register became
  ``u_ingress.g_key[32].key_q[34]`` (343.6 ps) in place of ``u_queue_writer.s11_state[89]`` (341.0 ps), so the
  input arrives 2.6 ps later, and the capture clock 0.5 ps later.
* Shift setup, -3.2 ps, and capture, under 1 ps: the launching group 2 clock arrives 3.3 ps later, because the net
  behind the ``scan_clk2`` input inverter carries 5.57 fF in place of 4.99 fF after the ECO's routing moved it aside.
* SLVT share, +0.1 point: 46 of the ECO's cells are SLVT, as the patched netlist's cones and the repair of the new paths
  have them.

The power rises by 0.04 mW in each workload, and the drop of both rails is unchanged in both.
