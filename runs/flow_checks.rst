Checks of the flow seen to fail
===============================

The flow to placement stops on an unconstrained endpoint, a constraint that matches nothing, an illegal
memory placement or an unconnected supply, and the floorplan check fails on a placed design that breaks
the floorplan or scan targets. Each was seen to fail once. The faults were planted in copies of the flow's
files, outside the repository, and run from the netlist of the trial synthesis and placement.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Where the flow stopped
     - What it printed
   * - ``set_false_path -from [get_ports cmd_payload*]`` in the layout SDC
     - after the netlist was read, by the log check of ``make place``
     - ``[WARNING STA-0366] port 'cmd_payload*' not found.``
   * - no output delays on the write master's outputs
     - placement checks
     - ``constraints leave endpoints untimed: There are 341 unconstrained endpoints. axi_awaddr[10] ...``
   * - ``u_cd_tag0`` moved 4 um down, onto ``u_cd_data0``
     - legalization, ahead of the placement checks
     - ``u_cd_tag0.u_macro overlaps u_cd_data0.u_macro``, ``detailed placement checks failed``
   * - the VDD pin of one cell of ``u_reg_core`` disconnected after repair
     - placement checks
     - ``1 supply pins are not connected``
   * - ``cmd_valid`` moved to the east edge in a copy of the placed DEF
     - ``scripts/check_floorplan.py``, exit 1
     - ``FAIL pin cmd_valid is on the east edge, planned west``

On the unchanged placement the floorplan check also fails, on the shift groups, which is a real finding of
the trial (``FAIL shift group 2 holds 47.9% of the group flops, outside 20% to 30%``, and groups 1 and 3);
the moved pin added exactly its own line.

Before the trial the same checks had stopped the flow twice while it was written. The lockup latches were
added after the supplies had been connected, and left their supply pins open; stitching now connects them.
The scan enables had no timing in the layout constraints, so every ``SE`` pin was an unconstrained
endpoint; ``scan_en`` and ``test_mode`` are now timed on ``clk`` with five cycles, since they change only
while the clocks are held.
