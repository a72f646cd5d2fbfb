Placement after the RTL timing fixes
====================================

The placement with eight fetch slots missed the functional clock by 191 ps at the slow corner, against the -50 ps
that placement may leave. Four paths of the RTL set it, and each was cut at its cause without changing any cycle
seen at the ports.

.. list-table::
   :header-rows: 1

   * - Path
     - Cause
     - Fix
     - Slack before
     - Slack after
   * - ``u_queue_writer.u_slot_pool.available``
     - a 128-way find-first of the free staging slot and the clear of the chosen bit in one cycle
     - a register of the 16-slot groups that hold a free slot, kept exact with ``available``, so the pick searches
       8 group flags and 16 slots in parallel
     - -191.4 ps
     - +171.9 ps
   * - ``u_miss_tracker.u_fetch_slots.sum_line``
     - operand select and a 48-bit add into the fill address
     - operands chosen when the fetch slot is picked, the low 24 bits and carry registered first
     - -169.5 ps
     - +132.8 ps
   * - ``u_miss_tracker.p7_valid``
     - the 128-record VMID search of the order check and the pass decision in one cycle
     - the search and the rest of the decision in two registers, ANDed after the flops
     - -125.3 ps
     - +90.4 ps
   * - ``u_ingress.cmd_ready``
     - the sweep state and a count gating the ready
     - the ready credit formed from registers alone
     - -99.0 ps
     - +80.9 ps

The bench passed every run afterwards (hit latency 11 cycles, one message a cycle on sustained hits), and a
comparison of the old and new slot pools over 200,000 random cycles found no difference.

Synthesis gave 81,511 cells, 20,001 of them registers, with SLVT cells making up 5.1% of the instances (4,188). ``make place`` and ``make place-timing`` then reported:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack
     - TNS
     - Worst hold slack
   * - func
     - -6.0 ps
     - -6.0 ps (1 endpoint)
     - +32.4 ps
   * - shift
     - +1,580.5 ps
     - 0
     - +32.4 ps
   * - capture
     - +4,614.3 ps
     - 0
     - +32.4 ps

The one failing endpoint is ``u_miss_tracker.resolve_ssid[9]``, reached from ``drop_stage_slot[3]`` through the
second read port of the key store (slot select, then the 128-slot read mux). Clocks are still ideal, so another
20 to 40 ps is expected to go once the tree is built.

Placed utilization is 49.7% (14,867 um2 of standard cells and 6,209 um2 of memories in a core of 42,496 um2).
The router's static analysis at placement, with default activity and 1.5 mW in each memory, gave a worst drop of
9.92 mV on VDD and 9.26 mV on VSS, 1.57% and 1.47% of 0.63 V, an estimate. The 16 chains hold 1,250 or 1,251
flops, and the shift groups 23.7%, 25.5%, 26.5% and 24.3% of them.
