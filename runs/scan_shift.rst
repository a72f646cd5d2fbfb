Scan shift through every chain
==============================

``make scan-sim`` writes a netlist from the placed database with the flow's netlist writer, reads the chain
description, and shifts a random pattern through all 16 chains in shift mode: ``test_mode`` and ``scan_en`` high,
both resets inactive, ``clk`` low, ``scan_clk0`` to ``scan_clk3`` at 100 MHz rising at 0, 2.5, 5.0 and 7.5 ns, and
``reg_clk`` with ``scan_clk3``. The pattern is twice the longest chain plus 32 bits long. Each scan output is compared
with the bit shifted in one chain length earlier, inverted where the description says so, and over the last 16
shifts every cell of every chain is compared with the bit that its place in the description implies. The check runs
twice, once with ``reg_clk`` in phase with ``scan_clk3`` and once with it 1 ns late.

The second run is needed because the simulation has no delays. Where ``scan_clk3`` and ``reg_clk`` rise together,
a ``reg_clk`` flop takes the old bit even without the lockup latch, so a missing latch at that crossing only shows
when ``reg_clk`` comes later than ``scan_clk3``. The latch holds its bit for 5 ns, so the late run passes with it.

Design checked
--------------

The placed database of the trial placement (``3_place.odb``) with 21,655 scan flops in 16 chains of 1,353 and
1,354 cells and four lockup latches (chains 4, 7, 14 and 15). It is placed, not routed, and has no clock tree, so
clock skew is not part of this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - ``reg_clk`` in phase
     - ``reg_clk`` 1 ns late
     - Verdict
   * - Placed netlist and its description
     - 1,387 or 1,388 bits a chain, 0 mismatched, 0 cell mismatches
     - the same
     - pass
   * - Netlist copy without ``scan_lockup_7_0`` (group 1 to 2)
     - chain 7: 692 of 1,388 bits mismatched, 9,549 cell mismatches
     - the same
     - fail
   * - Netlist copy without ``scan_lockup_15_0`` (group 3 to ``reg_clk``)
     - 0 mismatched
     - chain 15: 682 of 1,388 bits mismatched, 568 cell mismatches
     - fail
   * - Description with cells 100 and 600 of chain 3 swapped
     - 0 stream mismatches, 16 cell mismatches
     - the same
     - fail

In both netlist copies the latch was deleted and the next flop's ``SI`` connected to the latch's ``D`` net. The
description check also names the missing latch (``chain 7 lockup latch scan_lockup_7_0 is not in the netlist``),
and the simulation fails without it. Without the latch on chain 7 the group 2 flop after it takes the bit that
group 1 launched 2.5 ns earlier, so the chain is one cell short::

    stream mismatch: scan_out[7] after shift 1353 is 0, expected 1
    cell mismatch: chain 7 position 209 u_miss_tracker.u_fetch_slots.response_line[62]$_DFFE_PP_ after shift 2724: QN 1, expected 0
    chain 7: 1353 cells, 1388 bits checked, 692 mismatched

A swap in the description leaves every scan output stream unchanged. Only the cell comparison finds it::

    cell mismatch: chain 3 position 100 u_ingress.g_key[57].key_q[22]$_DFF_P_ after shift 2724: QN 1, expected 0
    cell mismatch: chain 3 position 600 u_ingress.g_key[3].key_q[2]$_DFF_P_ after shift 2724: QN 0, expected 1

Run time
--------

``make scan-sim`` took 63 s of wall time at 4 threads on a loaded machine: 3 s to write the netlist, and 26 to 33 s
for each of the two simulations, of which about 5 s is the build.

Routed netlist
--------------

``make scan-sim`` now writes its netlist from the final database (``6_final.odb``, without taps, fillers and
decaps), with the clock trees, hold buffers and repair of the routed flow. ``make scan-sim SCAN_STAGE=3_place``
still runs it on the placed database. On the final outline it has 20,001 scan flops in 16 chains of 1,250 and 1,251
cells, with four lockup latches (chains 3, 7, 12 and 15).

.. list-table::
   :header-rows: 1

   * - Input
     - ``reg_clk`` in phase
     - ``reg_clk`` 1 ns late
     - Verdict
   * - Final netlist and its description
     - 1,284 or 1,285 bits a chain, 0 mismatched
     - the same
     - pass
   * - Netlist copy without ``scan_lockup_7_0`` (group 1 to 2)
     - chain 7: 642 of 1,285 bits mismatched
     - the same
     - fail
   * - Netlist copy without ``scan_lockup_15_0`` (group 3 to ``reg_clk``)
     - 0 mismatched
     - chain 15: 632 of 1,285 bits mismatched
     - fail

The copies were made as before, with the latch's output net joined to its input net. The final netlist ran in 15 s
at two threads. The first netlist writer kept the fillers and decaps, which have no simulation models, and the
simulator stopped on them; the writer now leaves them out.

Not checked
-----------

Timing of the shift paths is left to sign-off. The simulation has no delays, so the clock trees' skew is not part of
it. The capture cycle is not simulated.
