Placement with eight fetch slots
================================

The RTL then took eight fetch slots and moved the upper key-store words and some wait records to other group
clocks. The same flow, outline and constraints placed it, and it met every floorplan and scan target.

Synthesis gave 81,415 cells, 19,996 of them registers, and 12,447 um2 of standard cells (1.0% SLVT); the miss
tracker fell to 50,232 cells and 8,570 flops. Placement took 2.5 minutes from the netlist, and
``make check-floorplan`` passed: 49.6% utilization, every pin on its edge, the memories as planned, 16 chains of
1,249 and 1,250 flops with 4 lockup latches.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 fetch slots
     - 8 fetch slots
   * - Cells
     - 86,074
     - 81,415
   * - Placed utilization
     - 53.1%
     - 49.6%
   * - Shift groups 0, 1, 2, 3
     - 29.9%, 15.0%, 47.9%, 7.2%
     - 23.7%, 25.5%, 26.6%, 24.3%
   * - Static drop, VDD and VSS
     - 1.18%, 1.37%
     - 1.52%, 1.17%
   * - Worst setup slack, func
     - -240.6 ps
     - -191.4 ps
   * - TNS, func
     - -62,912 ps (727 endpoints)
     - -26,140 ps (265 endpoints)
   * - Worst setup slack, shift and capture
     - +1,463.4 ps, +4,601.5 ps
     - +1,441.3 ps, +4,542.1 ps
   * - Worst hold slack, func, shift and capture
     - +27.0 ps in each
     - +28.8, +28.8, +21.2 ps

The failing functional paths now start in the staging slot pool's 128-way search (129 endpoints, worst
-191 ps), the fetch slots' address sum (50, -169 ps) and the miss tracker's order check (62, -125 ps).
``make equivalence`` proved the placed netlist equal to the RTL (exit 0, 70 s). The early sign-off check was not
run again on this placement.

The outline stays as the first trial set it. For this netlist the outline script proposes a core of
229.932 x 174.42 um, 3% smaller, which is left for RTL freeze.
