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

Three survivors remain. The reasoning below is from reading the RTL; the check's prover could not model the design
(a loop or a cell it cannot model), so none of it is proved.

- ``gqr_mbist``, the reset of ``read1_q`` lost: even with it, ``memory_q`` stays 0 and ``running_q`` low after a
  reset, so a stray ``read1_q`` only ORs zero into ``fail_q``, and the read pipeline empties long before the next
  start can come through the register port.
- ``u_qs1``, the read enable during a memory-test write stuck on: the extra read hits the address that the test's own
  read has just read, before the write lands, so it returns the same word and no output uses it.
- ``u_st_tag1``, one bit of the test-mode bypass: the bypass reaches a register only while ``test_mode`` is 1. It is
  seen only through the chains, which the RTL does not have, and the specification gives no port outcome in test
  mode. A capture on the final netlist could see it; none is simulated.

Finding
-------

The first version of the new reset check also expected ``STATUS.IDLE`` to read 1 on the two reads around a core
reset, since the block holds no message. The RTL answered 0 both times, because the idle flags follow the units two
cycles late and the sweep runs during initialization. The interface now says so, and the check no longer expects 1
there. No run checks how soon after initialization ``STATUS.IDLE`` rises.

The bench's twelve runs took 29.0 s together after the change, against 32.6 s before it, on a loaded machine.
