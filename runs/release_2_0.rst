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

``scripts/floorplan_report.py`` measured release 1.1's final layout (the ECO's ``6_final.def`` of the release run
of ``8471b22``) and release 2.0's (the release run below) against the plan. Centroids and extents count a unit's own
cells and its guests; "inside" counts the cells within 0.02 um of the region on the final layout, after repair has
moved some (the check holds the placed design, with 3 um). Pin distances and bus lengths are medians.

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

To be completed from the release run.
