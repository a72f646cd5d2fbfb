Coverage and mutants
====================

The sign-off command's coverage check joined the test command with this run. The bench's twelve runs were measured
with ``signoff run signoff/gqr.toml --only coverage`` before and after new stimulus, and with ``--only mutants``.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
   * - Bench as it stood
     - 99.55%
     - 98.57%
   * - After the new stimulus and three exclusions
     - 100% (1,538 of 1,538)
     - 99.57% (691 of 694)
   * - With the capture-mode checks below, on the RTL with the fetch-slot fix
     - 100% (1,540 of 1,540)
     - 99.57% (692 of 695)

The new stimulus is in two runs. The miss run now lets six streams share one ST set after an invalidation of all,
checks that four fit (a second pass fetches nothing) and that at least two are fetched again after the fifth and
sixth arrive. The memory-test run makes an ``INV`` write while the test runs and ends the test with a core reset,
and checks that the write is not acknowledged before the reset and that ``INV`` reads back the written value.

Three exclusions stand in ``signoff/gqr_coverage.toml``, each with its reason:

- ``gqr_cache_sweep``, the RELEASE state's test of ``inv_start`` (2 points): the register core drops ``inv_start``
  on the edge that moves the sweep from DONE to RELEASE, so RELEASE always sees it low.
- ``gqr_cache_sweep``, the default arm of the state case (1 point): all eleven states are named and no input leads
  to the five unused codes.
- ``gqr_mbist``, the mismatch branch (2 points): a compare fails only on a memory fault, which the memory models
  do not have.

The coverage check matches an exclusion by the text of its line, so the first two also leave out the reached arm of
their line. Three branches stay uncovered and unexcluded: the ``else`` of ``if (take)`` at three places in
``gqr_cache_sweep``. The sweep issues its clears and reads only on an empty pipeline, ahead of every other
operation, so they are not reached; the same text also matches lines that are reached, so no exclusion was written.

Mutants
-------

The mutant check gave 27 of 30 over all modules and 20 of 20 in control logic (bars 26 and 14). The survivor in
the register core's ready (``TEST_RUN`` term of ``core_ready``) is now caught by the resets run, which raises a
register read inside a core reset and another in the first ``reg_clk`` cycle after it. Both must be answered only
after initialization.

The three survivors of that run now have a test or a proof each. ``signoff run signoff/gqr.toml -j 4 --only
lock,design,bench,mutants`` on the RTL with the fetch-slot fix and the bench below drew the same 50 mutants and gave
29 of 30 over all modules and 20 of 20 in control logic. The memory-test mutant survives as before, because the
check's prover still cannot model the design (its notes name a loop or a cell it cannot model, and ``$mem_v2``), and
the proof below stands for it instead. The coverage figures of the last table row are from ``--only coverage`` on the
same bench, where the same three ``else`` arms of the sweep stay uncovered.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Answer
     - What decides it
   * - 10, ``gqr_mbist``, the reset of ``read1_q`` lost
     - Proof, ``tests/equivalence/mbist_read_reset.sh``
     - Equivalence of the memory test and the register file that starts it, against the same pair with the mutant
   * - 14, ``u_qs1``, ``!bist_we`` in the read enable stuck at 1
     - Caught by ``+test=mbist``
     - ``QCONS`` read in capture mode after a core reset in the write-only element of queue state 1
   * - 24, ``u_st_tag1``, bit 23 of the bypass write data stuck at 1
     - Caught by ``+test=shift``
     - ST fetches in capture mode for a message whose tag the bypass shows in way 3

Memory test without the reset of ``read1_q``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``read1_q`` takes ``read_q`` on the first edge of a core reset, so a read in flight at that edge
reaches the compare three cycles after a reset of one cycle. It can change the result only if the test starts in
those cycles, because ``memory_q`` is zero until a start. The register file raises ``mbist_start`` on the third edge
after the reset at the earliest, since a start needs ``STATUS.IDLE``, which two reset registers delay, and the start
clears ``fail_q`` on the edge on which the stray compare would set it.

``tests/equivalence/mbist_read_reset.sh`` deletes the reset of ``read1_q`` from a copy of ``rtl/gqr_mbist.sv``
under ``build/``, joins ``gqr_reg_core`` and ``gqr_mbist`` on one clock and one reset as ``gqr_top`` does
(``tests/equivalence/gqr_mbist_control.sv``), builds a miter against the same pair with the mutant in Yosys with
every other input free and every register starting at zero, and proves it with ABC's ``dprove``::

   miter   :  i/o = 1053/    1  lat = 1238  and =  13467  lev = 35
   K-step (K= 4,I= 42):  Latches =     0. Nodes =      0. Time =     1.72 sec
   Networks are equivalent.  Time =     7.57 sec

The same run with ``--alone`` compares ``gqr_mbist`` by itself, where the start is a free input, and fails as it
must: "Networks are NOT EQUIVALENT", output asserted in frame 72, after 272 s. ABC prints no trace in this mode.
Seventy-two frames is about what a test started at once needs to reach its first read, after the 64 writes of w0,
plus the cycles of a reset, a new start and the compare.

The proof covers the functional and capture modes, in which every group clock is ``clk``. It does not cover shift,
where the RTL's flops run on four separate scan clocks and a start could reach the memory test right after a reset
if ``scan_clk3`` were pulsed without ``scan_clk1``. The netlist shifts its chains in that mode, and the tester holds
both resets inactive while it shifts, so no bench run was written for it.

Queue-state register file with the read enable on during test writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the elements that read a word and then write it, the mutant's extra read returns the word that the read before
it returned, so nothing changes. In the first element (w0), which only writes, the mutant's macro output takes the
old words one by one, while the RTL's keeps the last word read before the test, since the macro's output changes
only on a read. A core reset in that element leaves the difference in the wrapper's output register, where no
functional access uses it, because every access reads the memory again. In capture mode, however, the output
register takes the bypass value, and the queue writer's write data with the pipeline empty is the state just read,
so the word circulates and a queue register read returns its fields.

The memory-test run now writes ``QCONS`` of queue 60 to 0x1234 and reads it back as the last queue-state access
before the interrupted test. Its core reset falls 25,018 cycles after the start write returns, at word 32 of queue
state 1's first element (nine memories of 1,248 words at 20 operations a word, five drain cycles each, the start
write returning 17 cycles after the test starts and the reset acting two cycles after the port falls). After
initialization the run reads ``QCONS`` of queue 7 in capture mode. The RTL answers 0x1234. The mutant answers 0, the
consumer index of the word near 32 that the test had reached, a queue that no run uses.

ST tag bypass in capture mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In capture mode each ST tag output register holds the bypass value of its macro's inputs one cycle earlier, and
between fills the tag write data is the read-modify-write word of the last ST fill. The shift run now begins with an
invalidation of all and four streams fetched into one ST set, with tags 0x3A5, 0x2A5, 0x1A5 and 0x0A5, so that the
word of ways 2 and 3 holds 0x0A5 in way 3. It then enters capture mode and sends a message of another set with tag
0x0A5, and then one with tag 0x05A, which is in no way. The RTL finds the first in way 3 and fetches no ST entry for
it, and fetches the ST entry of the second. In the mutant bit 9 of way 3's tag reads 1, so the first message misses
and its ST entry is fetched. The run then shifts and resets as before.

Both capture-mode checks rest on which value the RTL drives as write data when it does not write (the
read-modify-write word for the ST tags, the state just read for the queue state). The specification gives the
bypass value but not that choice, so these checks hold the capture path that the scan observe logic exists for
against the RTL, not against a port rule. Both runs pass from all-zero, all-one and random starts on the RTL. They
have not yet been run on the synthesized or final netlist.

Finding
-------

The first version of the new reset check also expected ``STATUS.IDLE`` to read 1 on the two reads around a core
reset, since the block holds no message. The RTL answered 0 both times, because the idle flags follow the units two
cycles late and the sweep runs during initialization. The interface now says so, and the check no longer expects 1
there. No run checks how soon after initialization ``STATUS.IDLE`` rises.

The bench's twelve runs took 29.0 s together after the change, against 32.6 s before it, on a loaded machine. With
the two capture-mode checks they took 28.2 s together in the bench check of the mutant run above, 7.2 s of it in the
memory-test run, which took 5.4 s before the moved reset when it ran beside one other run.
