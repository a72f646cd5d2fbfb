The whole CI run
================

``.ci/run`` was run on a fresh clone of commit ``5e60246``, with an empty home folder and twelve threads, to see
that it passes and how long it takes. Commit ``5e60246`` has the RTL of ``f9507ad``. It passed in 51 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Sign-off of design, bench and mutants
     - design 14 of 14, bench 16 of 16, mutants open at 25 of 30 (listed then)
     - 6 min
   * - Reference model tests
     - 20 passed
     - under 1 s
   * - Four-state reset check, RTL and synthesized netlist
     - no unknown control output
     - about 2 min with synthesis
   * - Synthesis, floorplan, placement with scan
     - placed, 16 chains of 1,250 and 1,251 flops
     - about 8 min
   * - Floorplan and scan check
     - targets met, utilization 49.6%, aspect 1.32
     - under 1 min
   * - Equivalence of the placed netlist with the RTL
     - equivalent, scan held off
     - about 3 min
   * - Early sign-off check on the placed design
     - sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3, placement 2 of 2
     - 41 min

The lock check printed N/A in this run, because the clone had no locked limits beside it; the landing's CI has them.
The early check takes most of the run: each of its nine timing sessions, one a mode and corner, spends about 21
minutes listing every path and another 20 in its audit of the constraints, so CI runs well past its 20-minute aim.

The bench then gained two phases in ``+test=miss`` (commit ``5336957``). ``make test`` on a fresh clone of
``a10fae9`` then passed with mutants at 27 of 30 over all modules and 19 of 20 in control logic, in 6 minutes.

Run with the routed flow
------------------------

``.ci/run`` was run again on a fresh clone of commit ``7e88acb``, with an empty home folder and twelve threads, at
the lowest priority, while a whole sign-off run and the shift-workload power run used the machine. It passed in
40 min 48 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Sign-off of design, bench, mutants and coverage
     - design 14 of 14, bench 16 of 16, coverage 6 of 6, mutants 2 of 2
     - 18 min, of which mutants 17.7 min
   * - Reference model tests
     - 20 passed
     - under 1 s
   * - Four-state reset check, synthesis, floorplan, placement, floorplan and scan check, equivalence
     - all passed
     - about 4 min
   * - Early sign-off check on the placed design
     - sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3, placement 2 of 2
     - 18.7 min

Each mode now looks up the clocks' mean arrival once rather than once a port statement, which took the early check
from 41 to 19 minutes even on the loaded machine. The run is still twice its 20-minute aim, and the mutant check
and the early check take nearly all of it. Neither was timed on an idle machine.

A third run, on a fresh clone of commit ``41ae7c0`` at normal priority while the flow rebuilt the layout at eight
threads, passed in 18 min 24 s: the mutant check took 4.4 min and the early check 10.4 min. CI meets its 20-minute
aim when the machine is not shared with a whole sign-off run.

A fourth run, on a fresh clone of commit ``c280f10`` with the machine otherwise idle, passed in 18 min 34 s.

Run after the fetch-slot fix
----------------------------

A fifth run, on a fresh clone of commit ``a5a29cc`` (the RTL of ``b9d7a8e``, the bench with the capture-mode checks)
with an empty home folder and twelve threads, passed in 26 min 13 s while the release sign-off run used the machine
at twelve threads too. Design passed 14 of 14 in 12 s, bench 16 of 16 in 88 s, coverage 6 of 6 in 112 s and
mutants 2 of 2 in 401 s; the reference model's 20 tests and the four-state reset check passed; the early check on the
placed design passed placement 2 of 2, exceptions 3 of 3, constrained 26 of 26 and sdc 33 of 33 in 896 s. The run is
over its 20-minute aim on a shared machine; it was not timed on an idle one.

A sixth run, on a fresh clone of commit ``47bfad4`` (the tree stage's port buffers and the release records) with an
empty home folder and twelve threads, passed in 22 min 23 s with no other run on the machine: mutants 364 s, and the
early check's placement, exceptions, constrained and sdc passed.

A seventh run, on a fresh clone of commit ``52c8558`` (the sign-off record) with an empty home folder and twelve
threads, on the faster machine of the release run of ``07d716d`` and with no other run on it, passed in 9 min 35 s:
design, bench, coverage and mutants (mutants 148 s), both halves of the reset check, and the early check's placement,
exceptions, constrained and sdc (346 s). The lock check read not applicable, as it does in a clone that stands alone.

Run with release 1.1
--------------------

An eighth run, on a fresh clone of commit ``992b784`` (the ECO of release 1.1, whose test command also runs the
sign-off command on the patched sources) with an empty home folder and twelve threads, passed in 15 min 38 s while
the release run of release 1.1 ran its single-threaded constraint audits on the same machine. Both configurations
passed design, bench, coverage and mutants, the reference model's 51 tests and the four-state reset check passed,
and the early check on the placed design passed.

Run with release 2.0
--------------------

A ninth run, on a fresh clone of commit ``b919daf`` (release 2.0's records) with an empty home folder and twelve
threads, with no other run on the machine, passed in 13 min 9 s. The lock check passed 3 of 3, design 14 of 14, bench
16 of 16, coverage 6 of 6 and mutants 2 of 2 (217 s); the reference model's 51 tests, the specification's tables
against the plan and both halves of the reset check passed; synthesis, floorplan and placement built the release
floorplan, the floorplan check met its targets and failed on the planted copy with exactly its three faults (a memory
0.52 um off, five register-core cells outside their region, two pins closer than two tracks), the placed netlist was
proved equivalent to the RTL, and the early check's placement, exceptions, constrained and sdc passed (396 s).

A tenth run, on a fresh clone of commit ``257f019`` (the release record of release 2.0) with an empty home folder and
twelve threads, with no other run on the machine, passed in 11 min 3 s with the same checks passing.

An eleventh run, on a fresh clone of commit ``0f56d4c`` (the Makefile's report targets for the release record) with
an empty home folder and twelve threads, with no other run on the machine, passed in 10 min 16 s.

Run with release 2.1
--------------------

A twelfth run, on a fresh clone of commit ``ded1105`` (release 2.1's records) with an empty home folder and twelve
threads, with no other run on the machine, passed in 17 min 34 s. Besides the checks of release 2.0 it ran release
2.1's patched copy through the sign-off command's lock, design, bench, mutants and coverage, ``eco/run_mutants.sh``
(11 of 11 faults killed) and the reset check of release 2.1's RTL and synthesized netlist.

Run with release 3.0
--------------------

A thirteenth run, on a fresh clone of commit ``f912d52`` (release 3.0's flow and test command) with an empty home
folder and twelve threads, passed in 18 min 51 s. It ran at low priority beside the single-threaded constraint audit
of a whole sign-off run. The sign-off command's lock, design, bench, mutants and coverage at 0.909 ns gave
``SIGNOFF PARTIAL`` with bench, coverage and mutants open on the rows of ``tb/pending``, and the same checks at the
whole clock ratio (``make function-whole-ratio``) passed 5 of 5. The reference model's tests, the specification's
tables, the reset check, the flow to placement, the floorplan check and its planted copy, the placed netlist's proof
and the early check passed.

A fourteenth run, on a fresh clone of commit ``f043cf5`` (release 3.0's records) with an empty home folder and
twelve threads, with no other run on the machine, passed in 16 min 10 s with the same checks.
