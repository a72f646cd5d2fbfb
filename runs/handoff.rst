Hand-off views of the final layout
==================================

``make handoff`` writes the views that chip integration takes from the block into ``build/handoff/``, reading only the
final database (``6_final.odb``) and the files that the flow writes beside it, and ``make handoff-check`` reads every
view back. The checks were written on the final layout of commit ``7e88acb`` and then run, with ``make handoff
THREADS=4`` and ``make handoff-check``, on the final layout that the flow builds from the RTL of commit ``b9d7a8e``
(the fetch-slot index fix), whose database was written at 00:55 UTC. All figures below are from that run unless marked
"7e88acb".

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Contents
   * - ``gqr_top.gds``
     - 180,733,474
     - Routed layout merged with the standard cells' layouts, with the memories as empty abstract cells
   * - ``gqr_top.v``
     - 19,405,554
     - Final netlist without taps, fillers and decaps, for timing and simulation
   * - ``gqr_top_physical.v``
     - 24,825,848
     - Final netlist with taps, fillers and decaps, for layout against schematic
   * - ``gqr_top.def``
     - 156,657,541
     - Final placed and routed DEF
   * - ``gqr_top.lef``
     - 174,698
     - Abstract with the signal pins on their edges, M1 to M7 obstructed and the M8 and M9 grid as supply pins
   * - ``gqr_top_ss.lib``
     - 2,809,942
     - Timing model at SS, 0.63 V, 100 C
   * - ``gqr_top_ff.lib``
     - 2,849,145
     - Timing model at FF
   * - ``gqr_top_tt.lib``
     - 2,848,738
     - Timing model at TT, the corner of the power figures
   * - ``gqr_top.spef``
     - 167,913,841
     - Extracted parasitics, for every corner, because the kit has one RC set
   * - ``gqr_top_func.sdc``
     - 491,118
     - Constraints of the functional mode
   * - ``gqr_top_shift.sdc``
     - 329,660
     - Constraints of the shift mode
   * - ``gqr_top_capture.sdc``
     - 491,881
     - Constraints of the capture mode
   * - ``gqr_top_scan_chains.csv``
     - 5,539
     - Chains and segments between lockup latches, one row each
   * - ``gqr_top_scan_chains.json``
     - 2,829,756
     - Chains, segments and every cell in order

The memories have abstracts only, so the GDS holds an empty cell for each of the six memory masters. The kit has one
RC set, so the one SPEF serves the SS, FF and TT corners. The TT model is the corner of the power figures. Each timing
model is written in a session of its own from the functional constraints without driving cells, with the parasitics of
the final layout. ``make handoff`` also writes ``gqr_top_notes.rst``, which lists the files with these notes for the
chip team.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` on the final database gave the signal pins on their edges, on M4 west
and east and on M5 north and south, but the supply pins on M9 alone and obstructions over the whole die on M1 to M9.
The grid's pins come from pdngen on M9 only, and the M8 and M9 straps were counted as occupying their layers. A chip
router could then neither reach the M8 grid nor see M8 and M9 as anything but blocked. ``flow/handoff_lef.tcl`` adds
each supply's M8 straps to its pins and removes the M8 and M9 shapes and vias from the session's copy of the block
before the abstract is written.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Supply pin layers
     - Obstructed routing layers
     - Check
   * - ``write_abstract_lef`` alone (hand-off of ``7e88acb``)
     - M9
     - M1 to M9
     - fails (``abstract VDD pins: layers M9``, ``abstract obstructions: routing layers M1, ..., M9``)
   * - ``flow/handoff_lef.tcl``
     - M8 (25 VDD and 26 VSS straps) and M9
     - M1 to M7
     - passes

The implant layers (LVTN, RVTN, SLVTN and their P twins) remain obstructed over the die, because the writer takes them
from the cells' own obstructions. They do not constrain routing.

Constraints
-----------

The SDC of each mode is written by ``write_sdc`` after the mode's constraints are read on the final database, so every
budget is a number and every reference register is named. ``scripts/handoff_check.py sdc`` then fails ``make handoff``
on any command that is not a plain constraint, a variable, a nested command other than an object query or ``list``, or
a path of the build machine. The written files passed. The committed mode constraints themselves fail it, as they
should::

    sdc: constraints/gqr_func.sdc:12: source is not a plain constraint
    sdc: constraints/gqr_func.sdc:18: [mean_arrival ...] is computed when the file is read
    sdc: constraints/gqr_arrival.sdc:1: a path of the build machine: source /opt/signoff/sdc.tcl
    sdc: constraints/gqr_arrival.sdc:12: proc is not a plain constraint
    plain SDC check FAILED: 9 faults

Views read back
---------------

``make handoff-check`` runs each session at SS on four parallel jobs. The router reads the abstract with the
technology LEF, the DEF with the kit's LEF, the parasitics and each mode's SDC, both netlists and the three models.
The timer (OpenSTA 3.1, ``sta``) reads the netlist, the parasitics and each mode's SDC, and the three models. The GDS
is read with KLayout's Python module.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - Sessions of the router and the timer
     - 21 of 21 read their views and exited 0 without an error
     - pass
   * - Files
     - 14 of 14 present and not empty
     - pass
   * - Constraints plain, every value resolved
     - 0 faults in 3,245 (func), 2,671 (shift) and 3,241 (capture) constraints
     - pass
   * - Abstract size against the DEF's die
     - 231.444 x 176.58 um
     - pass
   * - Abstract pins against the netlist's ports
     - 1,078 pins, the 1,076 ports with VDD and VSS, none missing or unknown
     - pass
   * - Signal pins on an edge, on M4 west and east and M5 north and south
     - 0 of 1,076 off their edge or layer
     - pass
   * - Supply pins
     - VDD and VSS on M8 and M9
     - pass
   * - Obstructed routing layers
     - M1 to M7
     - pass
   * - Worst slack of ``func`` at SS, router on the DEF and timer on the netlist
     - setup 14.39 and 14.25 ps, hold 20.28 and 20.27 ps
     - pass
   * - Worst slack of ``shift`` at SS, the same
     - setup 1,532.30 and 1,534.52 ps, hold 20.28 and 20.27 ps
     - pass
   * - Worst slack of ``capture`` at SS, the same
     - setup 4,411.50 and 4,410.87 ps, hold 20.28 and 20.27 ps
     - pass
   * - Drivers of a load without parasitics, in each of the six sessions
     - 0 (ten unused full-adder carry outputs have no wire and no parasitics)
     - pass
   * - Netlist ports in the router and the timer
     - 1,076 and 1,076
     - pass
   * - Netlists with and without taps, fillers and decaps
     - 228,293 and 98,412 instances, apart by the 129,881 taps, fillers and decaps; the DEF has 228,293
     - pass
   * - Model pins against the netlist's ports, at SS, FF and TT
     - 1,076 in the file, in the router and in the timer, at each corner
     - pass
   * - GDS
     - one top cell ``gqr_top`` of 231.444 x 176.580 um, as the DEF's die, 270 standard cells with their layouts, and
       the six memory masters empty
     - pass

The router and the timer agree on the functional and capture slacks within 0.7 ps and differ by 2.2 ps on shift setup.
On the 7e88acb layout the shift difference was 8.7 ps. There the worst shift path ended at
``u_miss_tracker.list_head[108]``, which the router timed from ``pick_slot[4]`` with 1,557.00 ps of slack and the
timer from ``pick_slot[1]`` with 1,565.73 ps (1,569.15 ps from ``pick_slot[4]``). The two part at one arc,
``u_miss_tracker._71231_`` (``AO33x2``, B1 to Y with 107 ps at the input and 0.64 fF of load), which took 80.05 ps in
the router and 67.76 ps in the timer. The check allows the two timers 10 ps.

A second ``make handoff`` on the same database (into a scratch folder) gave every file byte for byte.

Port budgets of the timing models
---------------------------------

For each corner, ``scripts/handoff_budgets.tcl`` times the same sample ports twice: on the final database with its
parasitics and the functional constraints without driving cells, and on the model in a one-cell wrapper with the same
clocks, uncertainty, 10 fF loads and 5% cell derates. Each sample input gets a delay of 0 against its clock's port and
each sample output an external delay of 0, so an input's slack gives its setup and hold time at the clock port and an
output's arrival its clock-to-output time. Four inputs and four outputs are sampled from each interface group, spread
over its port names (30 ports). ``axi_awaddr[0]`` is constant, so neither side has a path to it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figures compared
     - Worst difference, inputs (setup and hold)
     - Worst difference, outputs (clock to output)
     - Result
   * - SS
     - 58
     - 0.00 ps
     - 0.94 ps
     - pass
   * - FF
     - 58
     - 0.01 ps
     - 0.46 ps
     - pass
   * - TT
     - 58
     - 0.00 ps
     - 0.59 ps
     - pass

The inputs agree exactly because the model's check arcs carry the block's derates. The outputs differ by up to 0.94
ps, because the model derates its one arc by 5% where the block derates each cell and wire of the path. Two lines of
``build/handoff_check/handoff_check.txt``::

    ss ingress cmd_data[0] setup: block -50.78 ps, model -50.78 ps, difference +0.00
    ss ingress cmd_ready clock_to_output_max: block 620.79 ps, model 621.52 ps, difference +0.73

The check fails on a model with a budget shifted or a port removed (runs on the 7e88acb views)::

    FAIL  model port budgets at SS against the final database: 58 figures, worst difference 20.00 ps (at most
          3.0 ps); cmd_data[0] setup: block -8.48, model 11.52
    FAIL  abstract pins against the netlist's ports: 1077 pins, 1 missing ['axi_wdata[24]'], 0 unknown []
    FAIL  timing model SS pins against the netlist's ports: 1076 in the router, missing []; 1076 in the timer,
          missing []; 1075 in the file, missing ['axi_wdata[24]']
    FAIL  model port budgets at SS against the final database: 56 figures, worst difference 0.50 ps (at most
          3.0 ps); axi_wdata[24] clock_to_output_max: block 603.07, model None; ...

The first shifted the setup of ``cmd_data[0]`` in the SS model by 20 ps. The others removed ``axi_wdata[24]`` from the
abstract and the SS model. A reader builds every bit of a bus from its width, so the router and the timer still list
the removed pin, and only the file itself and the budget comparison show it.

Chains and shift groups
-----------------------

``scripts/scan_chains.py`` traces each chain in the final netlist from ``scan_in`` through buffers, inverters and
lockup latches to ``scan_out``, finds each cell's shift clock through its group multiplexer or ``reg_clk``, and writes
``gqr_top_scan_chains.csv`` (one row per chain and per segment between lockup latches) and
``gqr_top_scan_chains.json`` (the same with every cell in order). It fails where a chain does not reach its scan
output, a segment passes two groups, or the chains differ from the order that the stitching wrote. On the final
netlist they agree with it: 20,001 scan flops in 16 chains of 1,250 and 1,251 cells, 4 lockup latches (chains 3, 7, 12
and 15) and chain 0 inverted. ``make chains-doc`` writes the Test controller section of the Integration chapter from
the same script.

The scan shift simulation (``scripts/scan_shift_check.py`` with ``tests/scan_shift_tb.sv``) reads both files. Beside
the scan output stream and the cells of the last 16 shifts, it now probes the first and last cell of every chain and
segment row 0.1 ns before and after the rising edge of the row's clock, and each lockup latch at the end of a segment.
``make scan-sim`` writes the same files from its own netlist with the same script, and ``make handoff-check``
simulates the hand-off's files. On the final database ``make scan-sim`` wrote the hand-off's table byte for byte and
the same cell order, and both simulations passed.

.. list-table::
   :header-rows: 1

   * - Table given to the simulation
     - ``reg_clk`` in phase
     - ``reg_clk`` 1 ns late
     - Verdict
   * - The hand-off's table and cell order (final netlist)
     - 1,284 or 1,285 bits a chain, 0 mismatched, 0 cell, clock and latch mismatches
     - the same
     - pass
   * - Chain 3's second segment on ``scan_clk2`` (7e88acb)
     - 1,436 clock mismatches
     - the same
     - fail
   * - Chain 3's latch one cell earlier (7e88acb)
     - 3,160 clock and 791 latch mismatches
     - the same
     - fail
   * - Chain 0 not inverted (7e88acb)
     - chain 0: 1,284 of 1,284 bits mismatched, 2,567 clock mismatches
     - the same
     - fail
   * - Chain 15's register-side segment on ``scan_clk3`` (7e88acb)
     - 0 mismatches
     - 1,302 clock mismatches
     - fail

Each misstated table was a copy of the 7e88acb table with one row changed. Moving chain 3's latch made its segments
965 and 285 cells long. The register-side segment on ``scan_clk3`` shows only in the late run, because ``scan_clk3``
and ``reg_clk`` rise together in the other::

    clock mismatch: chain 15 position 1165 u_reg_port.request_wdata_q[6]$_DFFE_PP_ after the rising edge of scan_clk3 in shift 1182: QN 1, expected 0

GDS rebuilds
------------

``make gds`` rebuilt the DEF and netlist of ``7e88acb`` bit for bit, but not the GDS. ``scripts/gds_compare.py``
compared the GDS of the 7e88acb final layout, written at 21:51, with the rebuild of 23:52 record by record::

    20420339 records compared
    BGNLIB: 1 of 1 differ, first at record 2: written 2026-12-21 23:52:41 and 2026-12-21 21:51:48
    BGNSTR: 312 of 312 differ, first at record 5: written 2026-12-21 23:52:41 and 2026-12-21 21:51:48
    identical but for the date stamps of the library and its structures

The only differing bytes are the modification and access times that BGNLIB and BGNSTR carry, set to the time of
writing. The flow's GDS step merges the DEF with the cell layouts in KLayout and writes the result with the writer's
default options, under which the date stamps are always written. KLayout's writer can write zeros instead
(``SaveLayoutOptions.gds2_write_timestamps``), but the flow's step takes no option for it, so the stamps stay and two
builds differ in those 313 records only. The same comparison on a copy with one XY coordinate changed failed::

    XY: 1 of 3230316 differ, first at record 10: ...
    GDS files differ

Not checked
-----------

The GDS was not run through DRC or LVS again for the hand-off, since it is the flow's file unchanged. The models were
not tried in a chip-level design, and shift and capture have no model. The physical netlist is read only by the
router, because the timer has no timing views of the taps, fillers and decaps. Only 30 of the 1,076 ports are compared
with the models, four inputs and four outputs of each interface group at most.
