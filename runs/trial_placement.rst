Trial synthesis and placement
=============================

The first synthesis of the whole RTL was taken through the flow to a legal placement, with scan flops,
stitched chains, the RTL's clock gates, OCV and uncertainty in. It set the outline, and its figures are
the first measure of size, timing and the power grid.

Synthesis
---------

``make synth`` built 86,074 cells, 21,655 of them registers, in 51 s on 4 threads: 13,485 um2 of
standard cells beside 6,209 um2 of memories. Synthesis's own estimate missed the 1000 ps clock by
507 ps. SLVT cells are 3.3% of the instances. The plan's budget is 48,500 cells and 10,750 flops, so
the trial is 1.8 times the cells and twice the flops. The miss tracker alone holds 55,022 cells and
10,333 flops, against 11,000 and 2,400 planned.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Flops
   * - ``u_miss_tracker``
     - 55,022
     - 8,182
     - 10,333
   * - ``u_ingress``
     - 7,803
     - 1,851
     - 5,523
   * - top level
     - 6,435
     - 620
     - 0
   * - ``u_axi_writer``
     - 3,290
     - 544
     - 1,024
   * - ``u_s2_cache``
     - 2,874
     - 677
     - 1,966
   * - ``u_queue_writer``
     - 2,631
     - 399
     - 749
   * - ``u_reg_core``
     - 1,659
     - 252
     - 464
   * - ``u_mbist``
     - 1,033
     - 154
     - 204
   * - SRAM wrappers (12)
     - 3,875
     - 555
     - 870
   * - ``u_cd_cache``, ``u_st_cache``
     - 994
     - 175
     - 354
   * - ``u_reg_port``, reset synchronizers, clock multiplexers
     - 446
     - 76
     - 168

Outline
-------

The core is sized for 56% on the routed block: the netlist's cells, 1,579 um2 more for the scan flops,
15% of that for the clock tree and repair, 233 um2 of taps and the memories. At the plan's aspect of
1.32 that gives a core of 236.682 x 179.55 um (4,383 sites by 665 rows) inside a die of
241.002 x 183.87 um. The first cut's memory places are stretched to this core.

Placement
---------

``make place`` took 4.7 minutes from the netlist: 35 s for the floorplan and scan swap, 12 s for the
first global placement and stitching, 2 minutes 23 s for timing-driven global placement, 26 s for
repair and 37 s for legalization and the placement checks. The checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (cells, taps and memories over the core)
     - 53.1%
   * - Cell area, memories left out
     - 16,355 um2
   * - Static drop at the bump sources, VDD
     - 7.47 mV, 1.18% of 0.63 V
   * - Static drop at the bump sources, VSS
     - 8.64 mV, 1.37%
   * - Power of the drop analysis
     - 36 mW, of which 18 mW are the memories at 1.5 mW each
   * - Chains
     - 16, of 1,353 and 1,354 flops, with 4 lockup latches
   * - Flops in shift groups 0, 1, 2 and 3
     - 6,445 (29.9%), 3,240 (15.0%), 10,333 (47.9%), 1,552 (7.2%)
   * - Flops on ``reg_clk``
     - 85

The drop analysis uses the router's default switching activity with every memory at 1.5 mW, so it is an
estimate of the functional workload. It feeds each rail at the M9 straps under its bumps, as sign-off
will.

The M1 and M2 rails are thin, so a cell's current runs along them to the nearest M5 strap. With the
platform's 5.4 um strap pitch the same placement dropped nearly twice as much; at 2.16 um no cell is more
than about a micron of rail from a strap.

.. list-table:: Static drop at placement against the M5 strap pitch
   :header-rows: 1

   * - M5 pitch
     - VDD
     - VSS
   * - 5.4 um
     - 12.31 mV, 1.95%
     - 13.55 mV, 2.15%
   * - 2.16 um (the flow)
     - 7.47 mV, 1.18%
     - 8.64 mV, 1.37%

.. list-table:: Placed timing at SS (``make place-timing``)
   :header-rows: 1

   * - Mode
     - Worst setup slack (ps)
     - TNS (ps)
     - Worst hold slack (ps)
   * - func
     - -240.6
     - -62,912 (727 endpoints)
     - +27.0
   * - shift
     - +1,463.4
     - 0
     - +27.0
   * - capture
     - +4,601.5
     - 0
     - +27.0

The failing functional endpoints lie in the fetch slots (475, worst -156 ps), the staging slot pool
(129, -141 ps), the miss tracker's wait lists (108, -241 ps) and a few in the write master and ingress.
The worst path runs from ``u_miss_tracker.record_valid[124]`` through a 128-way priority pick of 46
cells to ``u_miss_tracker.resolve_slot[0]``. These need pipelining in the RTL; the target is a worst slack
of -50 ps at placement.

The first shift timing missed by 1,828 ps, on ``fill_req_ready`` into ``u_reg_core.event_fetch``: an input
that feeds two shift groups has no edge from which 40% of the period reaches both. The tester holds the
functional inputs while it shifts, so the shift constraints now take them as constant.

Equivalence and constraints
---------------------------

``make equivalence`` proved the placed, stitched netlist equal to the RTL with ``scan_en`` held at 0 and the
scan outputs left out, in 70 s (exit 0).

``make early`` gave SIGNOFF PARTIAL on the placed DEF: lock, taps, sdc (33 items), constrained (26) and
exceptions (3) passed in all three modes and corners, with 136,640 timed endpoints and 17 exceptions. It
took 2 hours 4 minutes on 4 cores, almost all of it in the exceptions audit of each mode and corner, which
is far over the 20 minutes that CI aims at.

Not met
-------

Shift groups 1, 2 and 3 hold 15.0%, 47.9% and 7.2% of the group flops, outside the 20% to 30% that the
plan sets, and ``make check-floorplan`` fails on them. The cell count is 1.8 times the plan's. Both follow
from the miss tracker's size and are for the RTL. The clock tree, routing and sign-off were not run.
