Routed runs
===========

The flow was taken from the placed design through the clock trees, routing, the ECO stage, the final database and
the GDS. Trials of each stage ran on copies of the placed database before the flow's make targets took them over.
Every figure below is at eight threads unless a trial says otherwise. Slacks marked "own" come from
``make final-timing`` (one mode and one corner a session, parasitics from the flow's extraction). Slacks marked
"sign-off" come from the sign-off command. Memory timing rests on typical-only views, so every slack through a
memory is an estimate.

Clock trees
-----------

The first tree trial built in 64 s, but reading the constraints again after it did not end: the port budgets ask
for the mean clock arrival once per port statement, and each look-up times all 20,000 registers at both corners.
The scan port file alone made 64 look-ups. It was stopped after 15 CPU minutes. Each mode now looks up each clock
once (the constraint file for arrivals), and the flow's constraints then read in 28 s on the placed design.

The second trial showed two faults of the flow's constraints, both outside every sign-off mode:

- ``test_mode`` reached the register port's read data with -105.9 ps (125 endpoints), because its input delay now
  counted the tree's latency and the crossing bound of 1 ns applied to it.
- Hold repair started at -210.6 ps on ``u_reg_port.access_wdata_q[19]`` and -131.4 ps on the select pin of
  ``u_clock_mux2``, a clock gating check on ``scan_en``.

The test controls are now bounded at five cycles of ``clk`` with no hold check, since they change only while the
tester holds the clocks. The third trial then repaired to +4.6 ps of setup and +10.0 ps of hold with 5,904 hold
buffers (2.2% of the cell area). Timed one mode at a time, the capture mode missed hold by 5.9 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_core_reset.stage1$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      -5.9   slack (VIOLATED)

The functional mode cuts the reset ports' hold check, which the capture mode keeps. The flow now keeps it too.

On that trial the memory clock pins arrived at 407 to 429 ps against a median of 482 to 483 ps at the registers of
each group, 54 to 76 ps ahead, and ``reg_clk`` at 196 ps (slow corner, estimated wires).

Routing
-------

Detailed routing of the third trial left ten markers, all on M4 at memory pins where two memories abutted or a memory
stood on the core's edge (``u_st_tag0`` and ``u_st_tag1`` on ``u_st_data``, the two CD tag memories on their data
memories, ``u_stg0`` at the core's edge, and the obstructions of ``u_qs0`` and ``u_qs1`` too close). One of them was a
short of ``u_stg0._001_`` to VSS, which stopped the final extraction::

    [WARNING RCX-0572] Net u_stg0._001_ touches metal of another net.
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

Stacked memories now stand 1.08 um apart and the lowest 1.08 um above the core's edge. Every later run routed with
no marker.

First routed run and the first whole sign-off
---------------------------------------------

``make gds`` took 8 min 19 s from synthesis to the GDS on the first core (236.682 x 179.55 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock trees
     - ``clk`` 19,936 sinks, 1,888 leaf buffers, depth 8 to 12, latency 240.0 to 312.1 ps, skew 72.1 ps (memory pins
       ahead included); ``reg_clk`` 93 ps; setup +25.1 ps and hold +10.0 ps after repair
   * - Global routing
     - 2,240 tracks over the adjusted capacity on 2,157 edges, none short of physical tracks; 34.9% of the tracks used
   * - Detailed routing
     - 0 markers, 0 antenna violations
   * - Own timing, final
     - func +26.0 ps setup at SS, hold -2.6 ps at FF (``prq_data[118]`` to ``u_ingress.prq_entry1[118]``); capture
       hold -2.6 ps at FF; shift hold +9.2 ps
   * - Utilization
     - 51.2% (cells with taps and memories over the core)

The whole sign-off run on this layout passed slack in every mode and corner, electrical, parasitics, corners, power,
IR drop, routing, DRC, LVS, equivalence, crossings, the grid, placement, macros, gatesim on the final netlist (the
memory test included), coverage and mutants. Two items were left: seven unread inputs (``fill_rsp_data[7:1]``, the
reserved bits of every descriptor, now listed) and the rtl check, which found 1,812 registers of the fetch slots whose
next state differs from the RTL as it reads it, with 247 more in the miss tracker undecided. The project's own
equivalence proof of the placed netlist against the RTL and the sign-off equiv check of the final netlist both pass,
and every bench run passes on the final netlist. The cause is not found, and the rtl check stays in the pending list.
The run was stopped after 1 h 43 min, before its timing audits had ended, to make room for the run on the final
outline. Functional power was 44.8 mW and the worst static drop 0.83% of VDD (limit 2.4%).

The ``-2.6 ps`` of own hold was not seen by sign-off, whose extraction differs, but it showed that the port budgets'
reference register comes earlier at the fast corner alone than with both corners loaded. The flow now asks 15 ps
more hold at the functional and scan inputs.

ECO passes
----------

The ECO stage first repaired one mode at one corner a pass. The functional pass at the fast corner inserted 1,564
hold buffers for 13 failing ends, and the functional pass at the slow corner then started at -34.0 ps of setup
(TNS -105.0 ps) and ended at +0.6 ps. Each pass now loads both corners and one mode, so that hold buffers at the fast
corner see setup at the slow one.

A trial that cut the paths from ``reg_clk`` to the group clocks in the flow's shift timing, to save the hold buffers
on the register crossings, was withdrawn: sign-off times the data pins of scan flops in shift mode too, and the
shift pass found -112.0 ps of hold, for example::

    Startpoint: u_reg_port.request_wdata_q[3]$_DFFE_PP_ (clocked by reg_clk)
    Endpoint: u_reg_port.access_wdata_q[3]$_DFFE_PP_ (clocked by scan_clk3)
      -95.7   slack (VIOLATED)

Final outline
-------------

At 51.2% the first core was 9% larger than the 56% asked for, because the trees and repair added 11% of the cell
area rather than the 15% that the outline had allowed. The outline was sized again from the synthesized netlist
with 11%: core 227.124 x 172.26 um, die 231.444 x 176.58 um. A trial of the whole flow on it at six threads reached
55.9%, func setup +18.2 ps at SS and hold at least +8.1 ps at FF in every mode (own), and the flow's run at eight
threads then routed clean too.

The whole sign-off run on that layout failed one check that had passed on the first core: chain 15 ended on
``u_reg_port.u_busy_sync.stage1``, which then fed ``scan_out[15]`` as well as its second stage::

    FAIL  crossings    7 of 8 items passed
      fail synchroniser/u_reg_port.reg_request_q*: u_reg_port.core_busy_q to u_reg_port.u_busy_sync.stage1: stage 1
      of 2 (u_reg_port.u_busy_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds
      scan_out[15], u_reg_port.u_busy_sync.stage2

The stitching traced each register's data back to the other domain through single-input cells only, and the
synchronizers' synchronous reset puts a two-input gate there. It now knows the synchronizers' first stages by name,
and the floorplan check fails a chain that ends on one. The run was stopped and the flow rebuilt from placement.

On the new placement detailed routing took 14 min and swung between 5 and 64 markers for 20 iterations, around the
pins of ``u_stg1`` at x 178.8 um, before it ended with none. Global routing had found the tightest area at 122% of
what detailed routing can fill, under ``u_stg0`` at the core's south edge, with 3.2% of the die over 100%. The ECO
stage started the functional pass at -6.0 ps of setup and ended it at +16.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First core
     - Final outline
   * - Core (um)
     - 236.682 x 179.55
     - 227.124 x 172.26
   * - Utilization, routed
     - 51.2%
     - 56.3%
   * - Standard cells, taps included (um2)
     - 15,564
     - 15,814
   * - Func setup at SS (own)
     - +26.0 ps
     - +16.2 ps
   * - Worst hold at FF, every mode (own)
     - -2.6 ps
     - +10.3 ps
   * - Worst hold at SS, every mode (own)
     - +15.5 ps
     - +30.1 ps
   * - Global routing, over the adjusted capacity
     - 2,240 tracks
     - 3,713 tracks, none short of tracks
   * - Detailed routing markers
     - 0
     - 0
   * - Hold buffers (tree, global route, ECO)
     - not recorded
     - 2,382, 1,732 and 1,709

``make gds`` from the placement on took 22 min 1 s at eight threads. After the ECO script and the tree builder's
options moved to the tools folder, ``make gds`` rebuilt the layout from the synthesized netlist in 22 min 7 s, and
its DEF and netlist were identical to those that were signed off (the same SHA-256). The GDS files differed only in
the date stamps that the GDS writer sets in each library and structure header (run record "Hand-off views of the
final layout").

Layout after the fetch-slot fix
-------------------------------

The fetch-slot index fix (run record "RTL check of the fetch slots") gave a synthesized netlist of 80,815 cells, 708
fewer than before, so the layout was built again with the flow unchanged. ``make gds THREADS=8`` from the new netlist
took 12 min 26 s while a sign-off run shared the machine. The release run's ``make signoff THREADS=12``, from an empty
build folder on a clean checkout of ``2ad31db``, reached the GDS in 8 min 44 s: synthesis 34 s, floorplan 21 s,
placement 60 s, clock trees 96 s, global routing 49 s, detailed routing 48 s, the ECO stage 2 min 38 s, the final
database 6 s and the GDS 46 s. Both builds, and a third of ``cf26028``, gave the same DEF and netlist, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final outline, RTL of ``f9507ad``
     - After the fix, RTL of ``b9d7a8e``
   * - Clock tree of ``clk``
     - 19,936 sinks
     - 19,936 sinks, latency 257.8 to 331.5 ps with the memory pins 60 ps ahead, largest slew at a register 55.0 ps
   * - Global routing, over the adjusted capacity
     - 3,713 tracks, none short of tracks
     - 487 tracks (233 on M4, 189 on M6, 64 on M2), none short of tracks; tightest area 105% of what detailed
       routing can fill, 0.2% of the die above 100%
   * - Detailed routing markers
     - 0
     - 0, and no antenna violation
   * - ECO stage, func pass with both corners loaded
     - -6.0 to +16.2 ps
     - +16.6 ps before and after: nothing to repair
   * - Func setup at SS, FF (own)
     - +16.2 ps, not recorded
     - +14.4 ps, +221.6 ps
   * - Shift setup at SS, FF (own)
     - not recorded
     - +1,532.3 ps, +1,976.8 ps
   * - Capture setup at SS, FF (own)
     - not recorded
     - +4,411.5 ps, +4,675.0 ps
   * - Worst hold at SS, FF, every mode (own)
     - +30.1 ps, +10.3 ps
     - +20.3 ps, +9.7 ps

The first release run failed the electrical check on ``prq_valid``, which the post-tree repair had left meeting an
AND gate beside its buffer. The tree stage now buffers such a port again (commit ``c89b9ba``), and on that layout the
own timing gave func setup +30.0 ps at SS and hold +8.7 ps at FF, global routing 577 tracks of overflow with no edge
short of tracks, and detailed routing no marker. The worst functional path of the own timing on the layout before
the fix runs from ``axi_bvalid`` to the write master's response queue. A trial
that held the write-response pins beside that queue is recorded in the specification's section "Floorplan against
the data flow": it gave +6.3 ps and was withdrawn. The release run's sign-off of this layout is recorded in
"Sign-off of the final layout".
