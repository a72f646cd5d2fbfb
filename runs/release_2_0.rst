Release 2.0
===========

Release 2.0 is release 1.1's function in the RTL, laid out again from a floorplan plan (Specification, section
"Floorplan"), with spare cells in every region. Release 1.1 was release 1.0's layout with an all-layer ECO: the flow
had placed the twelve memories by a stretched first cut and left every unit where its connections pulled it. Its
worst functional path ran 116 um from ``axi_bvalid`` to the write master's response queue, and setup at SS had
+33.2 ps, 3.3% of the period. The goal of this release is +50 ps (5% of the period) with every other target held.

What changed
------------

* The fill-response change of release 1.1 is part of the RTL and the testbench (the testbench is the locked one), and
  the ECO's machinery left main.
* ``flow/floorplan_plan.json`` holds the plan: memory places and orientations, a region for each unit (cells of a
  memory wrapper with the unit that the memory faces, the ingress key store with the miss tracker), pin stretches
  with one slot a pin in interface and bit order, buses with planned lengths, and planned pin distances.
  ``flow/macros.tcl``, ``flow/regions.tcl`` and ``flow/pins.tcl`` build it, ``flow/regions_release.tcl`` releases the
  regions after global placement, and ``flow/spares.tcl`` places the spare clusters.
* Setup is repaired to +60 ps after the clock tree (``SETUP_SLACK_MARGIN``) and to +50 ps on the routed database
  (``ECO_SETUP_MARGIN``), where release 1.x repaired to 0.
* The floorplan check holds the placed design to the plan and is seen to fail on a planted copy
  (``make check-floorplan-fault``); ``tests/floorplan/spec_tables.py`` holds the specification's tables to the plan.

Runs that decided the floorplan
-------------------------------

Every run built the same netlist (release 1.1's RTL, 81,404 cells synthesized) to the stage given. "Placement" is the
flow's functional setup at SS with ideal clocks after placement repair, with the number of failing endpoints; "tree"
is the flow's slack after the tree's repair; "overflow" is global routing's final overflow, with the edges short of
physical tracks. The baseline is the same netlist on release 1.1's floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Plan
     - Placement (ps, endpoints)
     - Tree (ps)
     - Overflow (tracks, short)
     - What it decided
   * - Baseline
     - Release 1.x floorplan, no regions
     - -103.5, 5
     - +32.9
     - 6,731, 0
     - The figures to beat; routed clean, +27.9 ps on the routed database
   * - A
     - Regions for all units, the miss tracker in five boxes over the channels, pins packed by group
     - not legal
     - not run
     - not run
     - Detailed placement failed (DPL-0036, 6,781 sites short): the placer keeps every cell that is not a region's
       own out of it, repair buffers included. Regions are released after global placement from then on.
   * - A, released
     - A with wrappers as guests and the regions released
     - -321.7, TNS -323,656
     - not run
     - not run
     - The miss tracker's fragments stretch its pick and resolve paths over 150 um
   * - B
     - Memories 4 um east, the miss tracker in a band with lobes, one pin slot a pin
     - -316.5, 892
     - -62.9
     - 119,016, 15,516
     - Unroutable: ingress, walled in by the ST memory column, sends all its wires out of one corner
   * - C2
     - B at placement density 0.70
     - -233.0, TNS -26,733
     - +2.1
     - 142,060, 19,578
     - Density does not cure the walls; back to 0.60
   * - E2
     - Ingress north-west over the ST and CD memories, no region for the miss tracker and fetch slots
     - -172.2, 184
     - not run
     - not run
     - A free miss tracker settles in the middle of the west half
   * - F
     - Tight small regions, the miss tracker in the middle
     - -243.5, TNS -24,956
     - +17.5
     - 159,592, 20,038
     - The ingress region's east edge (x 40 to 70) carries the key store's 4,671 nets out of one edge
   * - G
     - Ingress as a strip under the whole west edge, the miss tracker beside it, the memories east of the middle
     - not read
     - +13.0
     - 5,461, 0
     - Routable, but detailed routing left 972 markers at the ingress and miss-tracker edge (x 30 to 40) and at
       the east register files' pins
   * - H
     - G with the key store in the miss tracker's region, the staging memories beside ingress, the queue-state
       memories facing the queue writer, the register file on the south pins
     - not read
     - +4.1
     - 240, 0
     - Routed clean, +20.0 ps on the routed database; the worst paths were the write master's port paths
   * - J
     - H with setup repaired to +60 ps after the tree and +50 ps on the routed database, a larger miss-tracker region
     - not read
     - +71.1
     - 1,856, 0
     - Sign-off slack +67.6 ps at SS (``--only slack,electrical``, both passed); ingress pins 78 um from their
       registers, which the staging memories drew south
   * - K
     - J with the staging memories at x 15.5 facing ingress, ingress at x 3 to 13.5, its pins on y 4 to 100
     - not read
     - +71.0
     - 115, 0
     - Sign-off slack +85.5 ps at SS, hold +8.9 ps (``--only slack``); floorplan check met; the review's layout
   * - L
     - K with the review's fixes and the spare clusters
     - not read
     - see the release run
     - 158, 0
     - The release layout

The placement figures of A to F are the flow's own timing of the placed design (``flow/mode_timing.tcl`` with ideal
clocks). G onward were judged at the tree and at global routing, and the routed ones with ``make final-timing``.
Run I (H with the repair margins) was rebuilt with J's plan before its final timing, so its routed figures are J's
and it has no row.

Causes
------

Regions are fences in this placer: a cell with no group in a region may not stand in it, so repair and clock buffers
could not be placed inside, and legalization failed (run A). The regions now shape global placement alone, and the
floorplan check holds the placed units to them.

The congestion maps of B and F showed the cause of the unroutable plans. Ingress holds the key store, 4,608
registers that only the miss tracker reads through 15,174 multiplexer inputs. With ingress in a region of its own,
all those nets left through one region edge, whatever the shape. In G the edge was 172 um long and still left 972
markers on M4. The fix was to place the key store with its reader (H), after which global routing overflowed by 240
tracks, against 6,731 on release 1.x's floorplan.

H met timing with +20.0 ps on the routed database, the worst paths at the write master's ports, where the flow had
repaired setup only to 0. J repaired to +60 ps and reached +67.6 ps at sign-off, at the cost of SLVT cells (7.7% of
instances, against 4.1%). K moved the staging memories so that ingress stands between its pins and the memories'
pins, which brought the ingress pins from 78 um to 29 um of their registers.

Review
------

The review of the plan (design review, DR-31 to DR-42) was worked on run K. Its fixes are in L: four more buses, the
bus table and the plan file made equal, the pin spacing and the port strip held by the check, the miss tracker's south
boxes kept 3 um from the pins, the spare clusters, and text.

Plan against the layouts
------------------------

``scripts/floorplan_report.py`` measured release 1.1's final layout (the ECO's ``6_final.def`` of the release run of
``8471b22``) and release 2.0's (``make floorplan-report`` on the build of the release run below) against the plan.
Centroids and extents count a unit's own cells and its guests; "inside" counts the cells within 0.02 um of the region
on the final layout, after repair has moved some (the check holds the placed design, with 3 um). Pin distances and bus
lengths are medians.

.. list-table:: The plan against release 1.1's and release 2.0's final layouts (``scripts/floorplan_report.py``)
   :header-rows: 1

   * - Unit, pins or bus
     - Plan (um)
     - Release 1.1 (um)
     - Release 2.0 (um)
   * - ``u_ingress``
     - centroid (8, 86), x 3 to 14, y 0 to 172
     - centroid (128, 50), x 30 to 174, y 1 to 123 (middle 90%), 0.0% of cells inside
     - centroid (8, 85), x 4 to 13, y 13 to 154 (middle 90%), 97.7% of cells inside
   * - ``u_st_cache``
     - centroid (116, 52), x 112 to 120, y 3 to 100
     - centroid (58, 55), x 32 to 100, y 9 to 99 (middle 90%), 0.8% of cells inside
     - centroid (116, 63), x 113 to 119, y 28 to 96 (middle 90%), 97.9% of cells inside
   * - ``u_cd_cache``
     - centroid (165, 56), x 157 to 173, y 3 to 108
     - centroid (113, 65), x 100 to 128, y 12 to 111 (middle 90%), 0.0% of cells inside
     - centroid (165, 76), x 159 to 172, y 48 to 104 (middle 90%), 99.9% of cells inside
   * - ``u_miss_tracker``
     - centroid (72, 84), x 14 to 150, y 3 to 142
     - centroid (119, 123), x 14 to 217, y 60 to 166 (middle 90%), 38.4% of cells inside
     - centroid (72, 83), x 26 to 128, y 21 to 138 (middle 90%), 98.7% of cells inside
   * - ``u_miss_tracker.u_fetch_slots``
     - centroid (82, 156), x 14 to 150, y 142 to 169
     - centroid (102, 77), x 63 to 162, y 37 to 117 (middle 90%), 1.3% of cells inside
     - centroid (82, 156), x 20 to 142, y 144 to 168 (middle 90%), 99.0% of cells inside
   * - ``u_s2_cache``
     - centroid (189, 154), x 150 to 227, y 136 to 172
     - centroid (28, 52), x 6 to 137, y 21 to 113 (middle 90%), 0.0% of cells inside
     - centroid (188, 154), x 153 to 222, y 138 to 170 (middle 90%), 98.1% of cells inside
   * - ``u_queue_writer``
     - centroid (214, 31), x 202 to 227, y 0 to 62
     - centroid (166, 60), x 153 to 174, y 22 to 123 (middle 90%), 0.0% of cells inside
     - centroid (214, 31), x 202 to 225, y 4 to 58 (middle 90%), 99.5% of cells inside
   * - ``u_reg_core``
     - centroid (65, 12), x 40 to 90, y 3 to 20
     - centroid (157, 50), x 147 to 168, y 5 to 82 (middle 90%), 0.0% of cells inside
     - centroid (65, 12), x 43 to 87, y 4 to 19 (middle 90%), 96.9% of cells inside
   * - ``u_axi_writer``
     - centroid (213, 98), x 202 to 224, y 62 to 134
     - centroid (192, 85), x 166 to 223, y 6 to 158 (middle 90%), 0.0% of cells inside
     - centroid (213, 97), x 203 to 223, y 65 to 130 (middle 90%), 99.0% of cells inside
   * - ``cmd_`` pins
     - west 4 to 99, distance 30
     - west 1 to 166, distance 118 (median of 130 pins)
     - west 4 to 99, distance 25 (median of 130 pins)
   * - ``prq_`` pins
     - west 5 to 100, distance 30
     - west -1 to 166, distance 116 (median of 130 pins)
     - west 5 to 100, distance 23 (median of 130 pins)
   * - ``fill_`` pins
     - north 24 to 148, distance 35
     - north -1 to 228, distance 63 (median of 307 pins)
     - north 24 to 148, distance 30 (median of 307 pins)
   * - ``axi_`` pins
     - east 64 to 132, distance 35
     - east -1 to 174, distance 27 (median of 352 pins)
     - east 64 to 132, distance 33 (median of 352 pins)
   * - ``reg_`` pins
     - south 44 to 86, distance 25
     - south 153 to 176, distance 13 (median of 80 pins)
     - south 45 to 86, distance 16 (median of 80 pins)
   * - Ingress payloads to the staging buffer
     - length 20, 135 bits
     - length 11 (median of 271 nets)
     - length 5 (median of 271 nets)
   * - Key store to the miss tracker
     - length 40, 4608 bits
     - length 3 (median of 4662 nets)
     - length 2 (median of 4662 nets)
   * - Fill data into the fetch slots
     - length 40, 264 bits
     - length 60 (median of 256 nets)
     - length 29 (median of 256 nets)
   * - Fill data to the cache memories
     - length 150, 128 bits
     - length 43 (median of 96 nets)
     - length 118 (median of 96 nets)
   * - Lookup results to the fetch slots
     - length 150, 94 bits
     - length 33 (median of 96 nets)
     - length 120 (median of 92 nets)
   * - Stage-2 lookups of the fetch slots
     - length 110, 95 bits
     - length 23 (median of 95 nets)
     - length 45 (median of 95 nets)
   * - Staging buffer to the write master
     - length 280, 128 bits
     - length 53 (median of 128 nets)
     - length 256 (median of 128 nets)
   * - Write data to the east edge
     - length 40, 288 bits
     - length 19 (median of 390 nets)
     - length 39 (median of 390 nets)
   * - Stage-2 results to the fetch slots
     - length 150, 95 bits
     - length 35 (median of 59 nets)
     - length 77 (median of 59 nets)
   * - Lookup keys to the ST and CD memories
     - length 280, 40 bits
     - length 86 (median of 66 nets)
     - length 212 (median of 67 nets)
   * - Staging read address
     - length 260, 7 bits
     - length 40 (median of 17 nets)
     - length 234 (median of 17 nets)
   * - Queue-state read address
     - length 220, 6 bits
     - length 66 (median of 6 nets)
     - length 148 (median of 8 nets)
   * - CD lookup results to the miss tracker
     - length 250, 12 bits
     - length 47 (median of 12 nets)
     - length 61 (median of 12 nets)

Release 1.1's free placement kept most buses shorter: the placer had put ingress beside the staging memories and
the miss tracker, 118 um from its pins, and the lookup logic between the memories. Release 2.0 puts every unit under
its pins and beside its memories, so the staging read-out, the lookup keys and the read addresses become the long
buses (212 to 256 um), all of them register to register or inside their 710 ps budget with slack to spare. What the
plan buys is routing room and shorter port paths: global routing overflowed by 158 tracks, against 6,731 for the same
netlist on release 1.x's floorplan, and the worst functional paths are port paths with wire under 3% of their delay.

Release run
-----------

``make signoff THREADS=12`` ran on a fresh clone of commit ``20dafa8`` whose build folder was linked to an empty one,
with nothing else running on the machine. It built the layout from the RTL to the GDS, ran the whole sign-off run with
the functional workload and then the one with the shift workload (each ``--record``), and then the scan shift
simulation, the reset check, the target script, the IR maps, the hand-off views and their read-back. It exited 0
after 2 h 33 min. The layout picture that ``make picture`` draws from this build is byte for byte the one drawn from
the build of the same commit in which the floorplan runs were judged, so the figures above and below describe one
layout.

Both whole runs ended ``SIGNOFF PASS gqr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. The functional run's lines::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  coverage     6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       27 of 27 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed, 3941 s
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          33 of 33 items passed, 3943 s
    PASS  goals        4 of 4 items passed
        bench_hit_msgs_per_cycle | 1 (at least 1)
        bench_hit_latency_cycles | 11 (at most 12)
        die_area_um2 | 40868 (at most 40869)
        setup_slack_ns | 0.077805 (at least 0.05)

The shift run passed the same checks, its last after 4,619 s. Its power check gave 14.89 mW on ``+test=shift
+reg_period_ns=10`` and its drop check 0.19% on VDD and 0.12% on VSS.

The slack check's worst paths, functional run:

.. code-block:: text

    setup/func/SS    0.077805 ns  axi_awready to u_axi_writer.address_count[0]
    setup/func/TT    0.18443 ns   axi_wready to u_axi_writer.axi_wvalid
    setup/func/FF    0.24134 ns   axi_wready to u_axi_writer.axi_wvalid
    hold/func/SS     0.024386 ns  u_mbist.even_q to u_mbist.running_q/SI
    hold/func/FF     0.006463 ns  u_miss_tracker.g_record[55].queue_q[2] to u_miss_tracker.g_record[57].queue_q[2]/SI
    setup/shift/SS   1.6043 ns    u_miss_tracker.pend_slot[3] to u_miss_tracker.g_record[98].queue_q[4]
    setup/capture/SS 4.4681 ns    u_reg_port.response_rdata_q[31] to u_reg_port.reg_rdata_q[31]

The project's checks on the same layout in the same make run:

* scan shift simulation: ``SCAN SHIFT PASS`` through all 16 chains (20,041 scan flops, 1,252 and 1,253 a chain, four
  lockup latches) at both ``reg_clk`` lags;
* reset check: ``XCHECK PASS`` on the RTL and on the synthesized netlist;
* ``make targets``: 41 passed, 0 missed;
* ``make ir-maps``: the four maps drawn from the two runs' node voltages;
* ``make handoff`` and ``make handoff-check``: 49 passed, 0 failed, and the scan shift through every chain as the
  hand-off's description gives it passed.

After the make run, on the same build: ``make check-floorplan`` held the placed design to the plan ("floorplan and
scan targets met", every unit 99.9% to 100.0% inside its region with the check's 3 um), ``make spare-cells`` listed 336 spare
cells in 24 clusters (0.37% of the cell area) and found every cluster complete, and ``make final-equivalence`` the final netlist equal to the RTL: ``Verdict: EQUIVALENT``,
with ``scan_en`` held at 0, ``scan_out`` left out and the twelve memories compared at their pins, in 29 s. Release
1.1's proof of its final netlist against its patched RTL had ended without an answer.

Release 1.1 against release 2.0
-------------------------------

Release 1.1: the release run of commit ``8471b22`` (``make signoff-eco THREADS=12`` on a clean checkout). Release 2.0:
the release run above. Sign-off figures come from the two whole runs, the others from ``make targets``.

.. list-table::
   :header-rows: 1

   * - Target or figure
     - Limit
     - Release 1.1
     - Release 2.0
   * - Hit throughput and latency
     - 1.0 message a cycle, at most 12 cycles
     - 1.0, 11
     - 1.0, 11
   * - Cells in the size check, synthesized, placed
     - at most 96,000 synthesized
     - 81,194; 81,392; 98,694
     - 81,194; 81,392; 103,314
   * - Cell area, utilization with macros
     - 56%
     - 15,385 um2, 55.7%
     - 15,678 um2, 56.4%
   * - Die area, aspect
     - at most 40,869 um2, 1.4:1
     - 40,868 um2, 1.31:1
     - 40,868 um2, 1.31:1
   * - Setup, func, SS / TT / FF (ps)
     - the release's goal +50 ps at SS
     - +33.2 / +163.6 / +225.4
     - +77.8 / +184.4 / +241.3
   * - Setup, shift, SS / TT / FF (ps)
     - met
     - +1,553.7 / +1,845.8 / +1,994.1
     - +1,604.3 / +1,848.1 / +1,977.6
   * - Setup, capture, SS / TT / FF (ps)
     - met
     - +4,413.2 / +4,582.2 / +4,674.7
     - +4,468.1 / +4,617.7 / +4,699.6
   * - Hold, every mode, SS / TT / FF (ps)
     - met
     - +20.4 / +16.0 / +7.8
     - +24.4 / +15.5 / +6.5
   * - Power, functional workload
     - none
     - 44.63 mW
     - 45.69 mW
   * - Static drop, functional workload
     - 2.4% per rail
     - VDD 0.77%, VSS 0.75%
     - VDD 0.80% (5.58 mV), VSS 0.75% (5.27 mV)
   * - Power, shift workload
     - none
     - 13.61 mW
     - 14.89 mW
   * - Static drop, shift workload
     - 2.4% per rail
     - VDD 0.13%, VSS 0.13%
     - VDD 0.19% (1.31 mV), VSS 0.12% (0.84 mV)
   * - Wire length
     - none
     - 1.028 m
     - 1.180 m
   * - SLVT share of instances
     - at most 35%
     - 4.1% (4,004 of 98,694)
     - 9.2% (9,473 of 103,314)
   * - Hold buffers, both modes
     - under 8% of cell area
     - 2.25% (349.7 um2)
     - 2.77% (438.2 um2; 1.45% func, 1.31% shift)
   * - Shift groups
     - 20% to 30% of the flops each
     - 23.6%, 25.3%, 26.5%, 24.6%
     - 23.6%, 25.3%, 26.4%, 24.7%
   * - Chains
     - 16, within 2% of the longest
     - 1,250 to 1,259 flops, 4 lockup latches
     - 1,252 to 1,253 flops, 4 lockup latches
   * - Coverage, mutants
     - 90% of lines and branches; 85% of 30, 70% of 20
     - 100%, 99.57%; 29 of 30, 20 of 20
     - 100%, 99.57%; 29 of 30, 20 of 20
   * - Clock skew at the port registers (sign-off)
     - within 5% of the period or 30 ps
     - passed
     - passed, 42.0 ps over the tree, 24.4 ps at the ports
   * - Units in their planned regions
     - the floorplan check
     - no plan
     - met (the table above)
   * - Spare cells
     - about 0.4% of the cell area in every region
     - none
     - 336 cells in 24 clusters, 0.37%
   * - Hand-off views and read-back
     - all read back
     - 49 of 49
     - 49 of 49

Figures that got worse, and their causes
----------------------------------------

* Hold at FF, -1.3 ps: the worst hold path is a scan path between two records of the miss tracker
  (``g_record[55]`` to ``g_record[57]``, the ``SI`` pin). Its cause was not read further than the path; the figure
  passes with 6.5 ps.
* SLVT share, 4.1% to 9.2%: ``scripts/cell_mix.py`` (``make cell-mix``) split the SLVT instances of the two final
  DEFs by kind; release 1.1's layout was rebuilt for this count with ``make eco-gds THREADS=12`` on a clone of
  ``8471b22``, and its 4,004 SLVT instances of 98,694 are the release run's figure:

  .. list-table::
     :header-rows: 1

     * - SLVT instances
       - Release 1.1
       - Release 2.0
     * - Synthesized cells that repair resized
       - 1,325 (930 of all SLVT cells in the miss tracker)
       - 5,309 (4,152 of all SLVT cells in the miss tracker)
     * - Repair buffers
       - 835
       - 2,531
     * - Clock-tree buffers
       - 1,844
       - 1,633
     * - Hold buffers, spare cells
       - 0
       - 0

  The whole rise is in the data paths' repair, and the clock tree has fewer SLVT cells than before. The flow repairs
  setup to +60 ps after the tree and to +50 ps on the routed database, where release 1.x repaired to 0, so repair
  works on every path below 60 ps, not on the failing ones alone, and its cheapest move is a faster cell. Most such
  paths are the miss tracker's pick and resolve logic. Run J, the first with these margins, went from run H's worst
  slack of +20.0 ps to +67.6 ps and the SLVT share to 7.7%. The share is a quarter of its limit.
* Hold buffers, 2.25% to 2.77% (349.7 to 438.2 um2): split by the pin that each buffer chain ends at, by the same script
  on the same two DEFs:

  .. list-table::
     :header-rows: 1

     * - Hold buffers ending at
       - Release 1.1
       - Release 2.0
     * - ``SI`` of the ingress key store (``u_ingress.g_key``)
       - 931, 68.0 um2
       - 1,464, 108.8 um2
     * - ``D`` of ingress registers
       - 89, 7.1 um2
       - 338, 29.2 um2
     * - ``D`` of top-level registers
       - 470, 41.7 um2
       - 652, 60.0 um2
     * - ``D`` of the miss tracker
       - 691, 62.1 um2
       - 893, 77.5 um2
     * - ``SI`` of the stage-2 cache
       - 495, 36.1 um2
       - 591, 46.6 um2
     * - All others
       - 1,600, 134.7 um2
       - 1,355, 116.1 um2

  Ingress takes 63 of the 88.5 um2 of the rise. The plan moved the key store into the miss tracker's region (its
  4,864 cells at x 17 to 52 and y 19 to 134 for the middle 90%, centroid (36, 79)), beside the rest of ingress in
  its strip at x 3 to 14, and its scan-path hold buffers grew most. ``scripts/chain_skew.py`` (``make chain-skew``)
  read the clock arrivals in shift at FF on the two final databases at every link of the key store's chains (the
  latest arrival at the capturing flop's clock pin less the earliest at the launching flop's, before the credit for
  the common clock path, so every link shows the derates' 20-odd ps): 4,605 links in release 1.1 with a median of
  25.6 ps, a 90th percentile of 29.1 ps and a maximum of 38.4 ps; 4,602 links in release 2.0 with 27.8, 33.6 and
  44.3 ps. The key store's chain links thus see 2 to 6 ps more skew, which each link's hold repair pays for in
  buffers. The buffers on paths from input ports, which ``scripts/cell_mix.py`` also counts, grew less: 544 (48.3 um2) in release
  1.1, 786 (71.4 um2) in release 2.0, most of them on ``prq_data``, ``cmd_data`` and ``fill_rsp_data``, whose
  registers the plan put 23 to 30 um from their pins where release 1.1 had 63 to 118 um.
* Power, +1.06 mW functional and +1.29 mW shift: by cell kind (the power check's instance list, against release
  1.0's split, whose totals lie within 0.04 mW of release 1.1's), the logic rises from 5.7 to 6.7 mW in the functional
  workload and from 4.2 to 5.5 mW in shift, while the memories, the clock trees and the registers stay within
  0.1 mW. The wire is 15% longer (1.180 m against 1.028 m), because the plan stretches the staging read-out, the lookup
  keys and the read addresses to 150 to 256 um (the table above), and the repair adds cells (103,314 placed against
  98,694), so the logic switches more capacitance.
* Shift drop, 0.13% to 0.19% on VDD: the worst point moved to the root buffer of an ingress gated clock at (36.4,
  76.4), 39 um from the nearest VDD bump, which the ingress strip on the west edge now holds; it is 8% of the limit.
* Shift setup at FF, -16.5 ps: the worst path runs from ``u_axi_writer.stall`` to the miss tracker's head pick; its
  cause was not read, and it holds 1.98 ns.

Open
----

* The goal "every unit in its planned region" is held by the test command's floorplan check (``make check-floorplan``
  in CI), not by the sign-off command, which has no figure for it; ``signoff/gqr.toml`` says so at the goal.
* A trial build with the spare cells before the review's fixes failed the electrical check on the slew at two
  clock-tree leaves of an ingress clock gate (0.47 ns against 0.32 ns); the release layout passes electrical.
* The bench's two listed weaknesses stay, since the testbench is locked: the review's case of a response offered
  before its request is exercised in 5 of 18 attempts, and the "used after reuse" halves of the known limits are not
  tested.
