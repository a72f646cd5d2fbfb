Runs
====

Each run that decided something has a record in this folder. Figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 10% on the memories and 30 ps of setup uncertainty. Before the clock tree, clocks are
ideal and wires are estimated from placement. After it, "own" slacks come from ``make final-timing`` on the
flow's extraction, one mode and corner a session, and sign-off slacks from the sign-off command. Memory timing
rests on typical-only views, so every slack that passes through a memory is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS func (ps)
     - TNS func (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Trial synthesis and placement
     - trial synthesis, 86,074 cells
     - detailed placement
     - -240.6
     - -62,912
     - +27.0
     - 0.0998 (global placement)
     - not routed
     - 16,355
   * - Placement with eight fetch slots
     - synthesis with eight fetch slots, 81,415 cells
     - detailed placement
     - -191.4
     - -26,140
     - +21.2
     - 0.0994 (global placement)
     - not routed
     - 14,860
   * - Placement after the RTL timing fixes
     - synthesis with eight fetch slots and the fixes, 81,511 cells
     - detailed placement
     - -6.0
     - -6.0
     - +32.4
     - 0.0986 (global placement)
     - not routed
     - 14,867
   * - The whole CI run
     - synthesis of the RTL of ``f9507ad``
     - detailed placement and the early check
     - -
     - -
     - -
     - 0.0986 (global placement)
     - not routed
     - -
   * - Checks of the flow seen to fail
     - trial synthesis with planted faults
     - stopped, as planted
     -
     -
     -
     -
     -
     -
   * - First routed run (first core)
     - synthesis of the RTL of ``f9507ad``
     - GDS, whole sign-off stopped before its timing audits ended
     - +26.0 (own, extracted)
     - 0
     - -2.6 at FF (own); every sign-off slack item passed
     - 2,240 tracks over the adjusted capacity, none short of tracks
     - 0 router markers; sign-off DRC passed
     - 15,564
   * - Final outline
     - synthesis of the RTL of ``f9507ad``
     - GDS and the whole sign-off
     - +16.2 (own, extracted); +32.4 (sign-off)
     - 0
     - +10.3 at FF (own); +9.9 at FF (sign-off)
     - 3,713 tracks over the adjusted capacity, none short of tracks
     - 0 router markers; sign-off DRC passed
     - 15,814
   * - First release run
     - synthesis of the RTL of ``b9d7a8e``, 80,815 cells
     - GDS and the whole sign-off (27 checks pass, electrical fails on ``prq_valid``)
     - +14.4 (own, extracted); +25.7 (sign-off)
     - 0
     - +9.7 at FF (own); +9.6 at FF (sign-off)
     - 487 tracks over the adjusted capacity, none short of tracks
     - 0 router markers; sign-off DRC passed
     - 15,355
   * - Release run of the fixed layout
     - synthesis of the RTL of ``b9d7a8e``, 80,815 cells
     - GDS; every check but the four constraint checks, in runs of their own
     - +30.0 (own, extracted); +35.3 (sign-off)
     - 0
     - +8.7 at FF (own); +7.8 at FF (sign-off)
     - 577 tracks over the adjusted capacity, none short of tracks
     - 0 router markers; sign-off DRC passed
     - 15,366
   * - Release run of commit ``07d716d`` (the sign-off)
     - synthesis of the RTL of ``b9d7a8e``, 80,815 cells
     - GDS and two whole sign-off runs, functional and shift workloads, each ``SIGNOFF PASS`` (28 checks)
     - +35.3 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - not read in this run (same flow and layout figures as the row above)
     - sign-off DRC and routing passed, 0 router violations
     - 15,366
   * - First ECO of release 1.1, the check at the port (record "ECO of release 1.1")
     - release 1.0's final database with the cones of the patched netlist
     - routed ECO, router pass only
     - -750.4 (own)
     - -14,857.2
     - +9.7 (own), 1,533 hold buffers added
     - not read
     - not read
     - not read
   * - ECO with the check behind the response register, before the fix of ``error_sid`` and ``error_ssid``
     - the same, the second form of the patch
     - routed ECO, GDS; sign-off equiv found 36 registers differing
     - +34.4 (own)
     - 0
     - +8.7 (own)
     - not read
     - not read
     - not read
   * - Release run of release 1.1, commit ``8471b22``
     - release 1.0's layout with the ECO, 399 cells added and 237 removed
     - GDS and two whole sign-off runs of ``signoff/gqr_eco.toml``, functional and shift workloads, each ``SIGNOFF PASS`` (29 checks)
     - +33.2 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - not read
     - sign-off DRC and routing passed
     - not read
   * - Release 2.0, baseline: release 1.1's RTL on release 1.x's floorplan
     - release 1.1's RTL, 81,404 cells
     - routed, GDS
     - +27.9 (own, routed database)
     - 0
     - +7.7 (own)
     - 6,731 tracks (global routing)
     - 0
     - not read
   * - Release 2.0, plan A: unit regions held through legalization
     - the same
     - detailed placement failed (DPL-0036)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - Release 2.0, plan B: regions released after global placement, miss tracker in a band
     - the same
     - global routing
     - -62.9 (own, after the tree)
     - not read
     - not read
     - 119,016 tracks, 15,516 edges short
     - not routed
     - not read
   * - Release 2.0, plan F: tight small regions, miss tracker in the middle
     - the same
     - global routing
     - +17.5 (own, after the tree)
     - not read
     - not read
     - 159,592 tracks, 20,038 edges short
     - not routed
     - not read
   * - Release 2.0, plan G: ingress under the whole west edge
     - the same
     - detailed routing, 972 markers
     - +13.0 (own, after the tree)
     - not read
     - not read
     - 5,461 tracks
     - 972 markers
     - not read
   * - Release 2.0, plan H: key store with the miss tracker
     - the same
     - routed, GDS
     - +20.0 (own, routed database)
     - 0
     - +9.5 (own)
     - 240 tracks
     - 0
     - not read
   * - Release 2.0, plan J: setup repaired to +60 and +50 ps
     - the same
     - routed, GDS
     - +67.6 (sign-off, ``--only slack,electrical``)
     - 0
     - +7.2 at FF (sign-off)
     - 1,856 tracks
     - 0
     - not read
   * - Release 2.0, plan K: staging memories facing ingress
     - the same
     - routed, GDS
     - +85.5 (sign-off, ``--only slack``)
     - 0
     - +8.9 (sign-off)
     - 115 tracks
     - 0
     - not read
   * - Release 2.0, release run (plan L, ``make signoff`` on a clean checkout of ``20dafa8``)
     - release 1.1's RTL, 81,392 cells
     - signed off, both workloads
     - +77.8 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 158 tracks
     - 0
     - 15,678
   * - Release 2.1, first ECO build (all changed nets on M2 to M5)
     - release 2.0's layout with the table's connections
     - ECO routed, frozen check failed (five M5-M6 vias gone)
     - +78.3 (sign-off, ``--only slack``)
     - 0
     - +6.5 at FF (sign-off)
     - 0 (ECO session)
     - 0
     - 15,678
   * - Release 2.1, ECO builds with the reset tap ``net7509``
     - the same, tie nets destroyed, then kept
     - routed; ``cells_removed`` 22, then equiv and rtl failed (DR-43)
     - +78.3 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0
     - 15,678
   * - Release 2.1, release run (``make signoff-eco`` on a clean checkout of ``484b597``)
     - release 2.0's layout with the ECO, 21 spare cells in use
     - signed off, both workloads
     - +78.3 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0 (ECO session)
     - 0
     - 15,678
   * - Release 3.0, release 2.1's RTL at 0.909 ns on release 2.0's flow (``ce01f97``)
     - synthesis of release 2.1's RTL, 80,744 cells
     - routed (the measurement)
     - -215.0 placed, +56.6 routed (own)
     - 0 routed
     - +8.0 (own)
     - 294 tracks
     - 0
     - not taken
   * - Release 3.0, second spare clusters (``cc05185``)
     - the same
     - routed
     - +57.8 (own)
     - 0
     - +5.0 (own)
     - not read
     - 0
     - not taken
   * - Release 3.0, release run of ``4cc84c4``
     - the same
     - routed, crossings failed (reset synchronizer stage before a lockup latch), stopped
     - not judged
     - not judged
     - not judged
     - not read
     - not judged
     - not taken
   * - Release 3.0, release run (``make signoff`` on a clean checkout of ``b3ac02b``)
     - the same, 80,552 cells in the size check
     - ``SIGNOFF OPEN`` in both workloads, the bench's errors run open (DR-48)
     - +73.6 (sign-off)
     - 0
     - +8.6 at FF (sign-off)
     - 99 tracks
     - 0
     - 15,829

The records of checks and measurements that built no new layout:

.. list-table::
   :header-rows: 1

   * - Record
     - What it holds
   * - Coverage and mutants
     - Line and branch coverage, the mutant scores, and the test or proof that answers each survivor
   * - The whole CI run
     - How long ``.ci/run`` takes on a fresh clone, step by step
   * - Scan shift through every chain
     - The shift simulation of the chains and the faults it catches
   * - Unknown control outputs after reset
     - The four-state reset check of the RTL and the synthesized netlist
   * - RTL check of the fetch slots
     - Why the rtl check found 1,812 registers differing, the smallest construct that shows it, and the fix
   * - Unit placement on the final layout
     - Where each unit lands against the data flow, and what placement costs the worst paths
   * - Release 2.0
     - The runs that decided release 2.0's floorplan, their causes and fixes, the plan against the measured layout
       for releases 1.1 and 2.0, and the release run
   * - Hand-off views of the final layout
     - The views for chip integration, how each was read back, and the cause of the GDS byte difference
   * - Release 2.1
     - The ECO plan on release 2.0's spare cells, the three ECO builds that failed a check and why, the plan against
       the built layout, the GDS layers that differ, the proof, the testbench and the release run
   * - Release 3.0
     - The paths by class at 0.909 ns before any change, the repair plan, the runs that decided the release, the
       testbench at the new clock ratio, the release run and the figures against release 2.1

``runs/signoff.csv`` holds the figures of the functional whole run of release 3.0's release run (commit ``b3ac02b``,
``make signoff`` on a clean checkout, ``--record``) and ``runs/signoff_shift.csv`` those of its shift whole run,
which ``make signoff`` renames to it. Release 2.1's records, from the release run of ``484b597``, are kept as
``runs/signoff_release_2_1.csv`` and ``runs/signoff_shift_release_2_1.csv``. Release 2.0's records, from the release run of ``20dafa8``, are kept as
``runs/signoff_release_2_0.csv`` and ``runs/signoff_shift_release_2_0.csv``. Release 1.1's records, from the release run of ``8471b22``, are kept as
``runs/signoff_release_1_1.csv`` and ``runs/signoff_shift_release_1_1.csv``, and release 1.0's, from the release run
of ``07d716d``, as ``runs/signoff_release_1_0.csv`` and ``runs/signoff_shift_release_1_0.csv``. The layout picture
and the IR maps show release 3.0's final layout. The IR maps ``runs/ir_*.png`` are drawn by ``make ir-maps``
(``scripts/ir_map.py``) and the layout picture ``runs/layout.png`` by ``make picture`` (``scripts/layout_picture.py``).
