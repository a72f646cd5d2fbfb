RTL check of the fetch slots
============================

The whole sign-off run on the first final layout (run record "Sign-off of the final layout", RTL of ``f9507ad``)
left the rtl check open. It found 1,812 registers whose next state differed from the RTL as the check reads it,
all in ``u_miss_tracker.u_fetch_slots``, and 247 undecided registers in the miss tracker. The outputs, clocks, resets
and memory inputs were proved equal, and so was the synthesized netlist by the project's equivalence proof.

Diagnosis
---------

The check's list of unproved points (``points.txt`` in its folder) was read by register. Of the 1,812, 1,408 are the
gated walker fields ``st_q``, ``ipa_q`` and ``ppn_q`` of the eight slots (8 x 176 bits). The other gated field,
``key_q``, was proved. Its write bus comes from ports only, while the buses of the other three, and the other
differing registers (``install_*``, ``lookup_*``, ``s2_op_*``, ``phase``, ``cause``), pass through reads of per-slot
arrays. The undecided registers of the miss tracker (``head_info_*``, ``drop_*``, ``p7_*``, ``list_head``) read
``info_vmid`` and ``info_has_st``, which are such reads too.

Those reads index 8-entry arrays with 5-bit walker numbers. Verilator's lint (``verilator --lint-only -Wall``) gave
29 warnings, all in the fetch slots, of the form "Bit extraction of array[7:0] requires 3 bit index, not 5 bits".
A number of 8 or more names no entry, and the two readers of the RTL take such a read differently. The smallest
construct that shows it is an 8-entry array read through a 5-bit index:

.. code-block:: systemverilog

   module oob2 (input logic [31:0] av, input logic [4:0] i, output logic [3:0] y);
     logic [3:0] a [8];
     for (genvar w = 0; w < 8; w++) begin : g_a
       assign a[w] = av[4*w +: 4];
     end
     assign y = a[i];
   endmodule

With ``av`` = 32'h87654321 and ``i`` = 9, Yosys's ``sat -enable_undef`` gave these values of ``y``:

.. list-table::
   :header-rows: 1

   * - Reader
     - Passes after reading
     - ``y``
   * - ``read_slang``
     - ``proc; flatten; opt_expr -keepdc; opt_clean; memory_map; techmap``
     - ``xxxx``
   * - ``read_slang``
     - ``proc; flatten; synth -run coarse:fine; opt -full; techmap; opt``
     - ``0010``
   * - ``read_verilog -sv``
     - either of the two
     - ``0010``

The SystemVerilog reader keeps the language's X for a read outside the array, and the Verilog reader takes the
entry of the index's low bits (entry 1). Synthesis was free to choose any value there; its choice was not traced
register by register. The RTL was at fault, not a reader.

Fix
---

Commit ``aba53ea`` reads every per-slot array through ``slot()``, which gives the low bits of the walker number
when ``MISS_ENTRIES`` is a power of two and slot 0 for a number of ``MISS_ENTRIES`` or more otherwise. Its first
form used ``return`` statements, which Yosys's Verilog reader refused (``syntax error, unexpected TOK_ID``), so the
check could read the RTL with neither reader. Commit ``b9d7a8e`` writes the function with one assignment, which both
read. Lint then gives no index wider than its array.

Synthesis gives 80,815 cells, against 81,523 before, and the same netlist byte for byte for both forms of the
function. The layout was built again from it (run record "Routed runs").

With the fix the bench's resets run failed on both reads of ``STATUS`` around a core reset. It printed the register
model's expectation (1, mask ``fffffffd``) where the test had given its own (0, mask ``fffffffe``): the simulator had
evaluated the model call on the right of a logical and for a plain expect job. Commit ``99fad2c`` calls the model
in a statement of its own, and the run passes.

Result
------

``signoff run signoff/gqr.toml -j 2 --only rtl --out build/signoff/lead_rtl`` on the new final layout proved
20,004 of 20,004 registers' next states, 457 of 457 outputs, every clock, reset and memory input equal to the RTL,
in 373 s (the first run had taken 2,182 s). It failed only on the pending row, which is now removed.
