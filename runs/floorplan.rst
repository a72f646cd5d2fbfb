Unit placement on the final layout
==================================

The routed picture of the block showed wires over the whole die, so no unit and no memory could be told apart, and
nothing had measured where the units landed against the data flow. ``make picture`` now draws the final layout with
its standard cells coloured by unit, the memories outlined and named, and the pin groups on their edges
(``scripts/layout_picture.py``). ``scripts/floorplan_report.py`` measures each unit's cells, area, centroid and
extent, the cells behind each pin group, the 100 worst setup endpoints of each mode at the slow corner with their
wire and repair-buffer delay, the worst path into and out of each memory, and the overflow of global routing. The
specification gave the results for release 1.0; release 2.0 replaced that section with its floorplan plan, and the run record "Release 2.0" measures both layouts against it.

Both ran on the final layout of main at ``e74f549``, from the repository's root. A build of ``cf26028`` from a clean
checkout gave the same DEF, netlist and parasitics byte for byte, so the figures hold for it too::

    make -o build/flow/results/asap7/gqr/base/6_final.def picture
    python3 scripts/floorplan_report.py --def $RESULTS/6_final.def --odb $RESULTS/6_final.odb \
        --spef $RESULTS/6_final.spef --lef $TECH_LEF $CELL_LEFS $MEMORY_LEFS --libs $SLOW_LIBS build/views/*.lib \
        --router "$PNR_RUN" --threads 4 --congestion $REPORTS/congestion_post_recover_power.rpt \
        --route-log $LOGS/5_1_grt.log --work build/floorplan/final --rst build/floorplan/final/tables.rst

``RESULTS``, ``REPORTS``, ``LOGS``, the LEF lists, ``SLOW_LIBS`` and ``PNR_RUN`` are the Makefile's. The report
sources ``flow/mode_timing.tcl`` for each mode with the clock tree built and the final parasitics, as
``make final-timing`` does, so each mode's standard report is also written to the work folder. The three modes took
under two minutes at four threads.

Results
-------

The picture is 1000 x 617 px and 73,881 bytes. The timing script that the report sources wrote each mode's standard
report into the work folder, with a worst setup slack at the slow corner of +14.4 ps in func, +1,532.3 ps in shift
and +4,411.5 ps in capture. The left column of the table comes from the same report run on the earlier final layout
(the copy of the layout that the flow of ``7e88acb`` built), with the congestion report and global-route log of that
build, which were copied before the layout was rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier layout (``7e88acb``)
     - Final layout
   * - Ingress centroid (um)
     - (67, 145)
     - (187, 82)
   * - Miss tracker centroid (um)
     - (165, 81)
     - (94, 133)
   * - Fetch slots centroid (um)
     - (46, 106)
     - (102, 77)
   * - Stage-2 cache centroid (um)
     - (22, 42)
     - (24, 50)
   * - Write master centroid (um)
     - (199, 153)
     - (192, 85)
   * - Registers behind ``cmd_`` and ``prq_``, distance from the pins (um)
     - 73 and 66
     - 108 and 105
   * - Worst functional path
     - +16.2 ps, ``u_miss_tracker.unknown_head[1]`` to ``head_info_vmid[3]``, 167 um apart
     - +14.4 ps, ``axi_bvalid`` to ``u_axi_writer.response_queue[2]``, 172 um apart
   * - 10 worst functional endpoints, wire and wire with repair buffers
     - 3.9% and 8.6%
     - 4.3% and 10.7%
   * - Stage-2 lookup into ``u_s2_data``
     - +79.2 ps, 219 um
     - +66.4 ps, 249 um
   * - Global-route overflow, final and after repair (tracks)
     - 3,985 (2,942 on M6) and 3,459
     - 487 (233 on M4) and 391
   * - Overflow in x 170 to 190 (the register-file column), after repair
     - 3,160
     - 0

Diagnosis
---------

The flow holds the memories and the pin edges but gives no unit a region, and the pin placer sets each pin within
its edge by the cells that it connects to. The units therefore follow their heaviest connections, and the two builds
placed them very differently from the same floorplan. On the earlier layout (the one that the flow of ``7e88acb``
built) ingress filled the north-west band and the miss tracker the south-east, across the register-file column,
where 91% of the overflow lay. On the final layout ingress sits beside the staging buffer in the east half and the
miss tracker fills the north band, and the overflow fell from 3,459 to 391 tracks without a move. The stage-2 cache
stood in the south-west corner on both, far from ``u_s2_data``.

Placement costs the most on two kinds of path. The first are the functional paths that start at ``axi_bvalid``,
which the pin placer set 116 um from the response queue that it feeds, and they set the worst slack of the block.
The second is the stage-2 lookup into ``u_s2_data``, which crosses 249 um and spends 113.2 ps in wire and repair
buffers. Two moves would recover part of this cost, and neither was made in this run:

- ``u_s2_data`` beside the stage-2 logic in the west channel (x 0 to 40.4), pins facing it, would shorten the
  stage-2 lookup from 249 um to a few tens of microns. At the path's 0.45 ps of wire and repair buffers a micron,
  that would return up to about 100 ps to its 66.4 ps of slack. The stage-2 logic stood in the same corner on both
  builds, so it is not likely to move after the memory.
- The ``axi_b*`` pins (``axi_bvalid``, ``axi_bready``, ``axi_bid``, ``axi_bresp``) held on the east edge beside the
  response queue (y about 120 to 135) would shorten the paths from ``axi_bvalid``, four of the five worst functional
  paths, from 172 um to about 56 um. At their 0.23 ps a micron that returns about 27 ps to each. The block's worst
  slack would then be the register file's drop counter at 16.6 ps, which placement does not affect, so the block
  gains 2.2 ps. The move was then tried with the rest of the flow unchanged, and the rebuilt layout's own worst
  functional setup slack fell to +6.3 ps with the worst path in the register port (specification, section "Floorplan
  against the data flow"), so the pins were left where the pin placer puts them. A rebuilt layout places every
  cell anew, which an estimate scaled from one path does not foresee.

No move recovers the miss tracker's wait-list paths, which cross the north band inside one unit, or the ingress
input paths, whose registers stand beside the staging buffer in the east half. A placement region for each would.

Not checked
-----------

Hold paths and the fast corner were not measured. The pin-to-pin length is a lower bound of the routed length on a
path, and the routed length of its nets counts their other branches too (the report gives both). Repair buffers
serve fanout as well as distance, so their delay is a cost of placement only where the start and end of a path lie
far apart. The picture colours each pixel (about 0.35 um) with the unit that has the most cell area in it, and shows
fill only where logic covers less than a quarter of the pixel. The expected gains above are estimates scaled from
the measured paths, not runs. The congestion figures come from the router's report and log of the global-route
stage; its database (``5_1_grt.odb``) was not read.