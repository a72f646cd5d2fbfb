Unknown control outputs after reset
===================================

``make xcheck`` runs a short four-state simulation of ``gqr_top``, first on the RTL and then on the synthesized
netlist with the kit's cell models. Every input is held at an idle value (no valid, every ready high, no register
request, ``test_mode``, ``scan_en`` and the scan clocks low), ``clk`` runs at 1 ns and ``reg_clk`` at 5 ns off the
core clock's grid. Both resets are low from the start and are released at 40 and 53 ns. Then ``rst_n`` alone is
pulsed for 20 ns and ``reg_rst_n`` alone for 50 ns, with idle time after each. Every simulation starts from unknown
register and memory contents.

A reset takes effect within three cycles of its clock after the port falls, so each domain's outputs are judged from
its fourth rising edge with the reset low, at every falling edge of ``clk`` until the end. ``cmd_ready``,
``prq_ready``, ``fill_req_valid``, ``fill_rsp_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are judged
from the core domain's start, and ``reg_ack`` and ``reg_err`` from the register domain's. Each must be 0 or 1, and
``scan_out`` must be 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - Cycles judged
     - Unknown or wrong outputs
     - Run time
     - Verdict
   * - RTL of the working tree
     - 1,867
     - 0
     - 1 s
     - pass
   * - Synthesized netlist (``build/synth``, from an earlier RTL)
     - 1,867
     - 0
     - 4 s
     - pass
   * - RTL copy without the reset of ``axi_awvalid`` in ``gqr_axi_writer``
     - 3,619
     - 3,619
     - 1 s
     - fail
   * - Placed netlist with stitched chains
     - 1,867
     - 1,867
     - 5 s
     - fail (``scan_out`` only)

The committed RTL, apart from edits in progress in the working tree, passed in the same way. ``axi_bready`` rises 130 ns after ``rst_n`` in both good runs, when the caches and queue state are initialized.

The RTL copy had the single line ``axi_awvalid <= 1'b0;`` deleted from the reset branch. The output is unknown from
the first judged cycle, and it stays unknown after the reset ends, because the next value depends on
``axi_awvalid`` itself through the address pop::

    rtl: unknown output: axi_awvalid is x at 4.0 ns
    rtl: 3619 core cycles judged, 3619 unknown or wrong outputs

On the placed netlist every control output is known, but each ``scan_out`` bit follows the last flop of its
chain in functional mode, which holds unknown or functional data::

    netlist: scan_out is xx1x1xxxxx1xxxxx in functional mode at 4.0 ns

The RTL ties ``scan_out`` low, and the interface does not state its value in functional mode. The placed run is
therefore not part of ``make xcheck``.

Not checked
-----------

The routed netlist, and outputs other than the control outputs above (addresses, data, ``reg_rdata``).
