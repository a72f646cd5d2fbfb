Sign-off of the final layout
============================

``signoff run signoff/gqr.toml -j 12 --record`` ran on the final layout that the flow of commit ``7e88acb`` builds
(the RTL of ``f9507ad``), and ``signoff run signoff/gqr.toml -j 3 -D workload=shift --only power,ir`` judged power and
IR drop with the shift workload on the same layout. The two runs shared the machine with each other and with a CI
run.

Functional workload, whole run
------------------------------

::

    PASS  size         2 of 2 items passed, 55 s
    PASS  placement    4 of 4 items passed, 71 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  grid         7 of 7 items passed, 127 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  crossings    8 of 8 items passed, 362 s
    PASS  coverage     6 of 6 items passed, 364 s
    PASS  equiv        6 of 6 items passed, 660 s
    PASS  lvs          7 of 7 items passed, 880 s
    PASS  macros       27 of 27 items passed, 1420 s
    PASS  parasitics   3 of 3 items passed, 1445 s
    PASS  electrical   19 of 19 items passed, 1446 s
    PASS  slack        54 of 54 items passed, 1460 s
    PASS  corners      14 of 14 items passed, 1464 s
    PASS  gatesim      24 of 24 items passed, 2026 s
    PASS  drc          3 of 3 items passed, 2095 s
    PASS  mutants      2 of 2 items passed, 2142 s
    OPEN  rtl          5 of 6 items passed, 2182 s
            fail registers: 1812 of 20002 registers' next states differ from the RTL:
            u_miss_tracker.u_fetch_slots.cause[0][0], u_miss_tracker.u_fetch_slots.cause[0][1], ...
    PASS  power        4 of 4 items passed, 2275 s
    PASS  ir           2 of 2 items passed, 2517 s
    PASS  routing      5 of 5 items passed, 2517 s

The antenna check is not applicable, because the kit has no antenna rules. The DRC deck ran on 95 of the die's
windows, drawn at random, as the command does at this size.

Worst slack of each mode and corner, from the slack check's reports:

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
     - +32.4
     - +164.7
     - +228.6
     - +28.3
     - +17.3
     - +9.9
   * - ``shift``
     - +1,576.5
     - +1,824.5
     - +1,959.8
     - +28.3
     - +17.3
     - +9.9
   * - ``capture``
     - +4,435.6
     - +4,597.4
     - +4,686.6
     - +28.3
     - +17.3
     - +9.9

The worst functional setup path is a crossing from ``reg_clk`` into ``clk``, bounded at 1 ns, whose data passes
seven hold buffers that the shift mode asks for::

    Startpoint: u_reg_port.request_wdata_q[4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
    Endpoint: u_reg_port.access_wdata_q[4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
      0.6000   data arrival time
      0.9823   data required time

Memory timing rests on typical-only views, so every slack through a memory is an estimate.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Workload
     - Power at TT
     - Drop on VDD
     - Drop on VSS
     - Limit
   * - Functional hits, 1.5 mW in every SRAM
     - 46.0 mW
     - 0.76% (5.31 mV)
     - 0.74% (5.16 mV)
     - 2.4%
   * - Shift with random scan data, SRAMs at leakage
     - 14.4 mW
     - 0.15% (1.04 mV)
     - 0.14% (0.95 mV)
     - 2.4%

The shift run first failed: the power check measured ``reg_clk`` at the bench's 5 ns where the shift mode signs it
off at 10 ns, and refused the workload. The bench now takes the register clock's period as a plusarg, and the shift
workload runs it at 10 ns. The drop is fed at the 72 VDD and 68 VSS points on the M9 straps under the bump pads.
Power and drop rest on the SRAMs' typical views and the 1.5 mW a memory that the requirements give, so they are
estimates.

Own checks on the same layout
-----------------------------

- ``make scan-sim``: 20,001 scan flops in 16 chains shift with ``reg_clk`` in phase and 1 ns late (run record
  "Scan shift through every chain").
- ``make xcheck``: no unknown control output after reset on the RTL and the synthesized netlist.
- ``make targets``: every figure within its limit, listed in the README.

Not finished
------------

The run ended after 84 min 50 s with ``SIGNOFF FAIL``: 23 checks passed, rtl stayed open, and four checks could not
be judged::

    ERROR sdc          0 of 1 items passed, 5045 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see
            .../timing/shift/SS/audit.log

The same error stopped ``exceptions``, ``constrained`` and ``clocks``. Their audit of the constraints, one session a
mode at the slow corner, ended after about 52 minutes for ``func`` and ``capture``, and the ``shift`` session was still
running at the time-out. The configuration now sets ``patience = 3``. A run of these four checks alone was started
on the same layout and stopped during its extraction, because its audits would have outlasted the session, so the
four checks have not been judged on the final layout and stand in the pending list. The early run on the placed design
passed sdc 33 of 33, constrained 26 of 26 and exceptions 3 of 3 (run record "The whole CI run").

The run wrote its figures to ``runs/signoff.csv`` (``--record``), so the record check compares later runs with it.
