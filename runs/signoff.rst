Sign-off of the final layout
============================

The release runs were made with ``make signoff THREADS=12`` on a clean checkout in a folder of its own, with the
build folder emptied first. Since commit ``07d716d`` the target builds the flow from synthesis to the GDS and runs two
whole sign-off runs one after the other, ``signoff run signoff/gqr.toml -j 12 --record -v`` with the functional
workload and the same with ``-D workload=shift --out build/signoff/gqr_shift``, with the scan shift simulation and
the reset check beside them, and then ``make targets`` and ``make ir-maps``. Before it, the target ran one whole run
and the shift workload's power and IR checks alone. Memory timing rests on typical-only views, so every slack, power
figure and drop through a memory is an estimate.

Release 1.1's release run (commit ``8471b22``, ``make signoff-eco``) is recorded in "ECO of release 1.1"; the
runs below are release 1.0's.

Release run of commit 07d716d
-----------------------------

This is the sign-off of the block. ``make signoff THREADS=12`` on a clean checkout of ``07d716d`` (the RTL of
``b9d7a8e``, the flow of ``c89b9ba``, ``signoff/pending`` empty), with an empty build folder, ended with exit status 0
after 2 h 3 min. The flow reached the GDS in 3 min 29 s, on a faster machine than the earlier runs; the layout's
figures below (slacks, power, drop, cell area) equal those of the fixed layout's runs further down. The
whole run with the functional workload took 56 min::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  grid         7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  crossings    8 of 8 items passed, 171 s
    PASS  coverage     6 of 6 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  rtl          6 of 6 items passed, 548 s
    PASS  parasitics   3 of 3 items passed, 727 s
    PASS  electrical   19 of 19 items passed, 728 s
    PASS  slack        54 of 54 items passed, 732 s
    PASS  corners      14 of 14 items passed, 732 s
    PASS  macros       27 of 27 items passed, 827 s
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  power        4 of 4 items passed, 945 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  routing      5 of 5 items passed, 1056 s
    PASS  ir           2 of 2 items passed, 1106 s
    PASS  exceptions   3 of 3 items passed, 3361 s
    PASS  constrained  26 of 26 items passed, 3362 s
    PASS  clocks       33 of 33 items passed, 3362 s
    PASS  sdc          33 of 33 items passed, 3363 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gqr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run with the shift workload took 63 min::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  crossings    8 of 8 items passed, 205 s
    PASS  coverage     6 of 6 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  rtl          6 of 6 items passed, 740 s
    PASS  parasitics   3 of 3 items passed, 942 s
    PASS  electrical   19 of 19 items passed, 942 s
    PASS  corners      14 of 14 items passed, 948 s
    PASS  slack        54 of 54 items passed, 949 s
    PASS  macros       27 of 27 items passed, 1031 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  routing      5 of 5 items passed, 1238 s
    PASS  power        4 of 4 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 1474 s
    PASS  exceptions   3 of 3 items passed, 3792 s
    PASS  clocks       33 of 33 items passed, 3793 s
    PASS  constrained  26 of 26 items passed, 3793 s
    PASS  sdc          33 of 33 items passed, 3794 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gqr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Antenna is not applicable, because the kit has no antenna rules, and in each run the record check wrote the run's
31 figures instead of comparing them (``--record``). ``runs/signoff.csv`` is the functional run's record and
``runs/signoff_shift.csv`` the shift run's, which ``make signoff`` moves beside its report; both are written by the
sign-off command. The constraint checks (exceptions, constrained, clocks, sdc) ended 3,361 s and 3,792 s into the
runs, within the configuration's 180 minutes.

Beside the runs, ``make scan-sim`` shifted 20,001 scan flops in 16 chains (``SCAN     N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  bench        16 of 16 items passed, 115 s
    PASS  crossings    8 of 8 items passed, 205 s
    PASS  coverage     6 of 6 items passed, 281 s
    PASS  equiv        6 of 6 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  rtl          6 of 6 items passed, 740 s
    PASS  parasitics   3 of 3 items passed, 942 s
    PASS  electrical   19 of 19 items passed, 942 s
    PASS  corners      14 of 14 items passed, 948 s
    PASS  slack        54 of 54 items passed, 949 s
    PASS  macros       27 of 27 items passed, 1031 s
    PASS  gatesim      24 of 24 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 1173 s
    PASS  routing      5 of 5 items passed, 1238 s
    PASS  power        4 of 4 items passed, 1329 s
    PASS  ir           2 of 2 items passed, 1474 s
    PASS  exceptions   3 of 3 items passed, 3792 s
    PASS  clocks       33 of 33 items passed, 3793 s
    PASS  constrained  26 of 26 items passed, 3793 s
    PASS  sdc          33 of 33 items passed, 3794 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gqr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record PASS``) and ``make xcheck``
found no unknown control output after reset in the RTL or the netlist. ``make targets`` then gave 41 of 41 figures
within their limits, and ``make ir-maps`` drew the four IR maps, byte for byte the committed ones.

After the release run, ``signoff run signoff/gqr.toml -j 12 --release --out build/signoff/gqr_release -v`` ran on
the same checkout and build folder, with ``runs/signoff.csv`` as the functional run had written it. It took 57 min 35
s and ended ``SIGNOFF PASS gqr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The record
check, which ``--record`` had left not applicable, compared the run's figures with that file and passed 33 of 33
items; every other check gave the same item counts and figures as the functional whole run.

Worst slack of each mode and corner, from the slack check of both runs (the two agree to the last digit):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``
     - +35.3
     - +163.6
     - +224.4
     - +20.4
     - +16.0
     - +7.8
   * - ``shift``
     - +1,556.9
     - +1,848.0
     - +1,994.3
     - +20.4
     - +16.0
     - +7.8
   * - ``capture``
     - +4,414.0
     - +4,582.7
     - +4,675.1
     - +20.4
     - +16.0
     - +7.8

The worst functional setup path at SS runs from ``axi_bvalid`` to the write master's response queue, and the worst
shift setup path at SS from ``u_miss_tracker.move_tail_slot[2]`` to ``list_head[51]``. The worst hold is a scan path
inside the ingress key store (``g_key[118]`` to ``g_key[119]``) at FF, +7.8 ps. The clocks check found the port
registers of ``clk`` within 11.4 ps of their mean at SS (limit 50 ps) and the clock slew at most 39.6 ps at TT (limit
60 ps).

.. list-table:: Power and static drop at TT
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
     - Worst place
   * - Functional (3,000 ns of ``test=workload``)
     - 44.59
     - 0.77% (5.40 mV)
     - 0.75% (5.25 mV)
     - ``u_st_tag1``
   * - Shift (3,007.5 ns of ``test=shift``)
     - 13.57
     - 0.13% (0.90 mV)
     - 0.13% (0.94 mV)
     - clock buffers of ingress in the east half

The size check counted 80,803 cells (80,612 buffers and ties aside, 20,001 registers), and the goals passed with the
die at 40,868 um2 (limit 40,869), hit throughput 1.0 message a cycle and hit latency 11 cycles.

First release run
-----------------

Commit ``2ad31db`` (the RTL of ``b9d7a8e``, the pending list empty) reached the GDS in 8 min 44 s, and the whole
sign-off run ended after 2 h 6 min::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 94 s
    PASS  size         2 of 2 items passed, 108 s
    PASS  structure    7 of 7 items passed, 126 s
    PASS  design       14 of 14 items passed, 137 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  bench        16 of 16 items passed, 178 s
    PASS  coverage     6 of 6 items passed, 444 s
    PASS  crossings    8 of 8 items passed, 519 s
    PASS  equiv        6 of 6 items passed, 979 s
    PASS  lvs          7 of 7 items passed, 1094 s
    PASS  rtl          6 of 6 items passed, 2006 s
    FAIL  electrical   18 of 19 items passed, 2381 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: prq_valid
    PASS  parasitics   3 of 3 items passed, 2388 s
    PASS  slack        54 of 54 items passed, 2402 s
    PASS  corners      14 of 14 items passed, 2403 s
    PASS  macros       27 of 27 items passed, 2593 s
    PASS  routing      5 of 5 items passed, 2724 s
    PASS  drc          3 of 3 items passed, 2778 s
    PASS  gatesim      24 of 24 items passed, 2795 s
    PASS  mutants      2 of 2 items passed, 2799 s
    PASS  power        4 of 4 items passed, 3003 s
    PASS  ir           2 of 2 items passed, 3317 s
    PASS  exceptions   3 of 3 items passed, 7550 s
    PASS  clocks       33 of 33 items passed, 7553 s
    PASS  constrained  26 of 26 items passed, 7553 s
    PASS  sdc          33 of 33 items passed, 7555 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL gqr (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Antenna is not applicable, because the kit has no antenna rules, and the record check wrote the run's 31 figures
instead of comparing them (``--record``). The make target was stopped during the shift workload's run that
follows the whole run, because the layout had to change. Its ``runs/signoff.csv`` was lost with the checkout.

Worst slack of each mode and corner, from the slack check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``
     - +25.7
     - +155.6
     - +220.2
     - +20.7
     - +16.2
     - +9.6
   * - ``shift``
     - +1,549.2
     - +1,831.8
     - +1,984.4
     - +20.7
     - +16.2
     - +9.6
   * - ``capture``
     - +4,415.7
     - +4,584.0
     - +4,676.3
     - +20.7
     - +16.2
     - +9.6

The worst functional setup path at SS is the register file's drop counter (``u_reg_core.event_front_drop`` to
``drop_count[31]``). The clocks check found the port registers of ``clk`` within 11.9 ps of their mean at SS (limit
50 ps) and the clock slew at most 39.1 ps at TT (limit 60 ps). The functional workload drew 44.6 mW at TT, and the
worst static drop was 0.77% on VDD (5.39 mV) and 0.75% on VSS (5.25 mV), both at ``u_st_tag1``, against 2.4%. The
size check counted 80,612 cells, buffers and ties aside, and the goals passed with the die at 40,868 um2.

The failing item was real. The post-tree repair had swapped the inputs of an AND gate in ingress and put it on
``prq_valid``'s net beside the port's buffer. The tree stage now buffers again every data input whose net has more
than one load, or one load that is neither a buffer nor an inverter; on this layout that is ``prq_valid`` alone. The
rebuilt layout's own timing gave func setup +30.0 ps at SS and hold +8.7 ps at FF, and every input of its netlist
drives a single buffer or inverter.

Release run of the fixed layout
-------------------------------

``make signoff THREADS=12`` on a clean checkout of ``c89b9ba`` built the fixed layout from an empty build folder; its
DEF and netlist equal those of the main build, byte for byte. The whole run was killed by the kernel when the
machine ran out of memory (its own process held 8.8 GB), about 14 minutes in, while the hand-off views' read-back and the
functional power run were also running beside it. Its shift workload's power run, the scan shift simulation and
the reset check, which ``make signoff`` runs beside the whole run, had passed.

The checks were then run on the same layout, from the same checkout, in runs of their own. None of them changes the
layout or the constraints:

- ``signoff run signoff/gqr.toml -j 8 --only
  lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,drc,lvs,corners,parasitics,slack,electrical,goals
  --out build/signoff/gqr_fixed -v``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 89 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  bench        16 of 16 items passed, 217 s
    PASS  crossings    8 of 8 items passed, 492 s
    PASS  coverage     6 of 6 items passed, 538 s
    PASS  equiv        6 of 6 items passed, 1019 s
    PASS  rtl          6 of 6 items passed, 1083 s
    PASS  lvs          7 of 7 items passed, 1126 s
    PASS  parasitics   3 of 3 items passed, 1752 s
    PASS  electrical   19 of 19 items passed, 1752 s
    PASS  slack        54 of 54 items passed, 1766 s
    PASS  corners      14 of 14 items passed, 1766 s
    PASS  macros       27 of 27 items passed, 1965 s
    PASS  routing      5 of 5 items passed, 2953 s
    PASS  drc          3 of 3 items passed, 3082 s
    PASS  gatesim      24 of 24 items passed, 3084 s
    PASS  mutants      2 of 2 items passed, 3226 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PARTIAL gqr (not signed off): 22 passed; not run: frozen, antenna, power, ir, clocks, sdc,
    constrained, exceptions, rebuilt, levels, faults, record

- ``signoff run signoff/gqr.toml -j 3 --only power,ir --out build/signoff/gqr_func_ir -v``: power 4 of 4 (44.59 mW
  at TT), ir 2 of 2 (VDD 0.77%, 5.40 mV, and VSS 0.75%, 5.25 mV, both at ``u_st_tag1``).
- ``signoff run signoff/gqr.toml -j 3 -D workload=shift --only power,ir --out build/signoff/gqr_shift -v``: power 4
  of 4 (13.57 mW at TT), ir 2 of 2 (VDD 0.13%, 0.90 mV, and VSS 0.13%, 0.94 mV, at clock buffers of ingress in the
  east half).
- ``make scan-sim``: 20,001 scan flops in 16 chains shift with ``reg_clk`` in phase and 1 ns late. ``make xcheck``:
  no unknown control output after reset. ``make targets TARGETS_IR_RUNS="func=build/signoff/gqr_func_ir
  shift=build/signoff/gqr_shift"``: 41 of 41 figures within their limits.
  ``make handoff`` and ``make handoff-check``: 49 of 49, with the models' port timing within 0.99 ps of the final
  database at SS.

Worst slack of each mode and corner on the fixed layout, from the slack check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - ``func``
     - +35.3
     - +163.6
     - +224.4
     - +20.4
     - +16.0
     - +7.8
   * - ``shift``
     - +1,556.9
     - +1,848.0
     - +1,994.3
     - +20.4
     - +16.0
     - +7.8
   * - ``capture``
     - +4,414.0
     - +4,582.7
     - +4,675.1
     - +20.4
     - +16.0
     - +7.8

The worst functional setup path at SS runs from ``axi_bvalid`` to the write master's response queue, and the worst
hold at FF is a scan path inside the ingress key store. The clocks, sdc, constrained and exceptions checks were not
run in these runs: they wait for the constraint audits, which took about two hours on that machine, and the
session had to land. They stood in ``signoff/pending`` until the release run of ``07d716d`` above passed them on the
same layout. The layout differs from that of the first release run by one buffer on
``prq_valid`` and the routing around it, and the constraints are the same.

Where the constraint audits spend their time
--------------------------------------------

The clocks, sdc, constrained and exceptions checks wait for one audit of the constraints per mode at SS. The audit
of the shift mode is the longest. Its fact file was read once a minute during the run of these four checks alone on
the earlier layout: the audit spent about 9 minutes on the design's data pins and clock pairs, about 33 minutes
tracing each of the block's ports through the timer one at a time, about 10 minutes on the pins again after reading
the exceptions, and about 33 minutes tracing every port a second time. The functional and capture audits took 52
minutes each. The audit scripts that the command wrote show why: in the early run
on the placed design the bits of each bus are traced together, while in a run on the layout each of the 1,076 ports
is traced alone. The project's constraints add no search: each mode looks up each clock's mean
arrival once. The audits are the command's own time, so the configuration gives the command three times its standard
time (``patience = 3``). In the first release run the audits started 40 minutes after the run and took 71 minutes
(func), 72 (capture) and 87 (shift), within the 180 minutes allowed. In the release run of ``07d716d``, on a faster machine,
the four checks ended 56 minutes into the functional whole run and 63 minutes into the shift one.

Earlier run on the first final layout
-------------------------------------

``signoff run signoff/gqr.toml -j 12 --record`` on the layout of the RTL of ``f9507ad`` (flow of ``7e88acb``) passed
23 checks and wrote the ``runs/signoff.csv`` committed then. The rtl check stayed open on 1,812 registers of the fetch
slots (run record "RTL check of the fetch slots"), and the shift audit ran past the standard 60-minute time-out, so
clocks, sdc, constrained and exceptions were not judged. Its worst slacks were func setup +32.4 ps at SS and hold
+9.9 ps at FF; the functional workload drew 46.0 mW with drops of 0.76% on VDD and 0.74% on VSS, and the shift
workload (``-D workload=shift --only power,ir``) 14.4 mW with 0.15% and 0.14%.
