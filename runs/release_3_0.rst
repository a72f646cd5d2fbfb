Release 3.0
===========

Release 3.0 is the 1.1 GHz speed grade of release 2.1. Its RTL is release 2.1's (the SECURE change folded into
``rtl/`` and ``tb/``), laid out again on the same outline (231.444 x 176.58 um) and pin positions with ``clk`` at
0.909 ns at SS, 0.63 V, 100 C. Port budgets stay in picoseconds, so every port path has 91 ps less inside the
block. ``reg_clk`` stays at 200 MHz, shift and capture at 100 MHz.

Measurement before any change
-----------------------------

The first run built release 2.1's RTL with ``clk`` at 0.909 ns on release 2.0's floorplan and flow, unchanged, to
placement and to the routed database (commit ``ce01f97``, ``make gds THREADS=12``, 5 minutes). Synthesis estimated
the clock missed by 82 ps ("FLOW-040", 80,744 cells). ``make path-classes`` lists the worst setup path of every
functional endpoint under +150 ps at SS and sorts the endpoints into the classes below. On the placed design the
clocks are ideal and the wires estimated from placement; on the routed one the clocks are propagated and the wires
extracted by the flow.

.. list-table:: Setup by class, placed design of ``ce01f97`` at SS (ideal clocks, before timing repair)
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing
     - Under +20 ps
     - Levels
     - Wire share
     - Worst path
   * - Ingress ports
     - +109.7
     - 0
     - 0
     - 10
     - 0.10
     - ``cmd_valid`` to ``u_ingress.cmd_entry0[48]``
   * - Fill ports
     - +91.0
     - 0
     - 0
     - 7
     - 0.01
     - ``fill_rsp_id[0]`` to ``u_fetch_slots.response_known``
   * - Write-master ports
     - +40.5
     - 0
     - 0
     - 4
     - 0.25
     - ``u_axi_writer.data_low_select[2]`` to ``axi_wdata[82]``
   * - Register ports
     - more than +150
     - 0
     - 0
     -
     -
     - (on ``reg_clk``)
   * - SRAM read to tag compare, stream-table cache
     - -109.7
     - 16
     - 20
     - 11
     - 0.05
     - ``u_st_tag0.rdata_q[3]`` to ``u_st_cache.round_robin[1]``
   * - SRAM read to tag compare, CD cache
     - +18.9
     - 0
     - 1
     - 6
     - 0.06
     - ``u_cd_tag1.rdata_q[29]`` to ``u_cd_cache.rmw_word0[3]``
   * - Stage-2 compare and select
     - -43.8
     - 3
     - 9
     - 14
     - 0.18
     - ``u_sweep.vmid[1]`` to ``u_s2_cache.tag_valid[22]``
   * - Miss tracker
     - -215.0
     - 71
     - 175
     - 11
     - 0.07
     - ``u_miss_tracker.drop_slot[2]`` to ``u_slot_pool.group_any[0]``
   * - Staging read-out
     - +28.3
     - 0
     - 0
     - 10
     - 0.24
     - ``u_stg1.rdata_q[54]`` to ``u_axi_writer.entry_data[0][118]``
   * - Write master
     - +15.1
     - 0
     - 3
     - 25
     - 0.01
     - ``u_queue_writer.s10_state[5]`` to ``u_axi_writer.entry_addr[0][47]``
   * - Register side
     - -105.0
     - 81
     - 131
     - 19
     - 0.21
     - ``u_reg_core.mbist_active`` to ``u_slot_pool.free_count[7]``
   * - Ingress to cache address
     - -139.4
     - 15
     - 15
     - 15
     - 0.15
     - ``u_ingress.sid4[9]`` to ``u_cd_cache.round_robin[1]``
   * - Queue writer and queue store
     - -3.1
     - 2
     - 20
     - 19
     - 0.03
     - ``u_queue_writer.s10_state[97]`` to ``u_qs1`` write data
   * - Memory test
     - -3.0
     - 1
     - 2
     - 16
     - 0.20
     - ``u_mbist.running_q`` to ``u_stg1`` write data

Levels count every cell after the launching register, buffers included. The wire share is the part of the worst
path's data delay spent on wires. No class is long because of distance: the largest wire share among failing
classes is 0.21, on the register side's control that fans out from the register file to the slot pool. Every
failing class is logic that synthesis left at its first sizes and threshold voltages. The miss tracker's drop and
resolve logic, the round-robin update behind the ST tag compare, the ingress stream compare into the CD cache and
the stage-2 valid update are all 11 to 15 levels deep at placement. The tree stage's repair (``repair_timing`` with
a 60 ps setup margin) resized 57,771 instances, 41,535 of them by threshold voltage, and rebuffered 5,021 nets, and
ended at +57.3 ps with no violating endpoint.

.. list-table:: Setup by class, routed database of ``ce01f97`` at SS (propagated clocks, the flow's extraction)
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing
     - Levels
     - Wire share
   * - Ingress ports
     - +72.8
     - 0
     - 11
     - 0.03
   * - Fill ports
     - +53.5
     - 0
     - 7
     - 0.00
   * - Write-master ports
     - +66.2
     - 0
     - 5
     - 0.01
   * - Register ports
     - more than +150
     - 0
     -
     -
   * - SRAM read to tag compare, stream-table cache
     - +92.0
     - 0
     - 15
     - 0.05
   * - SRAM read to tag compare, CD cache
     - +117.4
     - 0
     - 12
     - 0.06
   * - Stage-2 compare and select
     - +101.7
     - 0
     - 14
     - 0.01
   * - Miss tracker
     - +81.3
     - 0
     - 15
     - 0.07
   * - Staging read-out
     - +110.3
     - 0
     - 8
     - 0.15
   * - Write master
     - +89.7
     - 0
     - 28
     - 0.01
   * - Register side
     - +81.9
     - 0
     - 27
     - 0.01
   * - Ingress to cache address
     - +119.5
     - 0
     - 16
     - 0.07
   * - Queue writer and queue store
     - +80.9
     - 0
     - 24
     - 0.02

The routed database met +53.5 ps in the flow's own timing (``5_4_eco.rpt``: +56.6 ps setup, +8.0 ps hold), 10.5% of
its instances SLVT (10,820 of 102,628) and 4,473 hold buffers (367.5 um2).

Closing the classes
-------------------

Every class closed at the tree stage's repair, so none was re-pipelined and none moved in the floorplan. The RTL is
release 2.1's, the hit latency stays 11 cycles, and ``flow/floorplan_plan.json`` is release 2.0's plan. The wire
shares above give no path whose length would justify a move, and release 2.0's bus plan keeps its slack at 1.1 GHz
(Specification, section "Buses").

The repair plan for 0.909 ns keeps release 2.0's margins. The tree stage repairs setup to +60 ps and hold to +10 ps
at both corners. The ECO stage on the routed database repairs setup to +50 ps, one mode a pass, and found nothing to
repair in any run of this release. SLVT is the repair's to spend up to the 35% target; it spent 10.5% here, against
9.2% at 1.0 GHz. Hold buffers stay where release 2.0 put them, at the D pins of the register port's and the miss
tracker's crossings and on the SI pins of scan links at FF.

Two layout changes went in with the period:

* A second spare cluster in the register file's and the write master's regions (``flow/spares.tcl``), 26 clusters in
  all (62.9 um2 with their ties, 0.45% of the cell area).
* The new clusters moved the chain order, and in the release run of ``4cc84c4`` the core reset synchronizer's first
  stage fed a lockup latch. The sign-off crossings check failed ("stage 1 of 2 (u_core_reset.stage1) must feed one
  flip-flop of its own clock and nothing else, and feeds scan_lockup_15_0, u_core_reset.stage2"), and the run was
  stopped. The stitch now puts each reset synchronizer's second stage right after its first and stops with FLW-926
  when that fails (seen on a copy without the pairing step).

The testbench at 0.909 ns
-------------------------

The locked bench runs at the silicon's ratio, ``clk`` at 0.909 ns (0.910 ns in the simulator's 1 ps steps) against
``reg_clk`` at 5 ns. Eleven of its twelve runs pass (15 of the bench check's 16 items), with a hit latency of 11 cycles and 1.0 message a cycle. The
run ``+test=errors +stray`` fails ("a stray pushed 0 cycles after an ERR_LOG0 write taken -3 cycles after reg_req,
not -4"). Its log sweep expects a write to act in the core cycle that an earlier read acted in, which holds only
while the two clocks keep one phase. The same bench and RTL pass at ``clk`` 1.0 ns with ``reg_clk`` at 4, 5 and
6 ns and at ``clk`` 0.909 ns with ``reg_clk`` 4.55 ns, and fail at 5.5 ratios and at 4.545 ns, which drifts against
the simulator's 0.910 ns (design review DR-48).

Because coverage and mutants need every run to pass, neither can be judged at 0.909 ns. The four checks stand in
``tb/pending`` with this cause. ``make function-whole-ratio``, part of the test command, runs the bench, coverage and
mutants of the same RTL with ``reg_clk`` at 4.55 ns. Its run on ``4cc84c4`` passed all 12 bench runs (16 of 16 items), 100% of the
lines (1,564) and 99.57% of the branches (700 of 703), and caught 29 of 30 mutants and 20 of 20 in control logic, as
release 2.1 did at 1.0 ns.

Runs that decided something
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What it decided
   * - Release 2.1's RTL at 0.909 ns on release 2.0's floorplan and flow (``ce01f97``)
     - placed: worst -215.0 ps (miss tracker); routed: +56.6 ps setup, +8.0 ps hold (the flow's timing)
     - every class closes at the tree stage's repair; no re-pipelining and no floorplan move
   * - The bench at 0.909 ns (``signoff run --only lock,design,bench``)
     - 11 of 12 runs (15 of 16 items); ``+test=errors +stray`` failed
     - the bench's phase assumption (DR-48); coverage and mutants then could not run
   * - The same at ``reg_clk`` 4.545 ns, then 4.55 ns
     - the errors run failed, then all 12 runs passed with coverage 6 of 6 and mutants 2 of 2
     - the simulator's clock runs at 0.910 ns, so the whole ratio stands at 4.55 ns (``make function-whole-ratio``)
   * - Layout with the second spare clusters (``cc05185``)
     - routed: +57.8 ps setup, +5.0 ps hold (the flow's timing)
     - the clusters cost no slack; the review's shift-group and port cases were worked on it
   * - Release run of ``4cc84c4``
     - crossings failed (the core reset synchronizer's first stage fed a lockup latch); stopped after 10 minutes
     - reset synchronizer stages stay together in the chains (``b3ac02b``)
   * - Release run of ``b3ac02b``
     - see below
     - release 3.0's figures

Release run
-----------

``make signoff THREADS=12`` ran on a clean clone of ``b3ac02b`` with an empty build folder. The flow reached the GDS in
about 6 minutes, with +56.8 ps setup and +8.9 ps hold in its own timing after the ECO stage. The whole run with the
functional workload ended ``SIGNOFF OPEN gqr (not signed off): 24 passed; open: bench, coverage, mutants, gatesim``
after 82 minutes, and the whole run with the shift workload ended the same way after 82 minutes. The four open checks
are the rows of ``tb/pending``. In both runs the goals passed 5 of 5::

    pass bench_hit_latency_cycles: 11 (at most 12)
    pass die_area_um2: 40868 (at most 40869)
    pass period_ns: 0.909 (at most 0.909)
    pass setup_slack_ns: 0.07356 (at least 0.02)

The slack check's worst paths at SS::

    pass setup/func/SS: 0.07356 ns (at least 0), fill_rsp_data[97] to u_miss_tracker.u_fetch_slots.response_line[97]$_DFFE_PP_/D
    pass hold/func/FF: 0.008614 ns (at least 0), u_axi_writer.entry_addr[1][36]$_DFFE_PP_/QN to u_axi_writer.entry_addr[2][37]$_DFFE_PP_/SI

After the two runs, the scan shift simulation passed (20,045 scan flops in 16 chains), the reset check passed on the
RTL and the netlist, the floorplan check met its targets (every unit 100% inside its region, 12 of 12 memories as
planned), the proof of the final netlist against the RTL ended ``Verdict: EQUIVALENT``, every spare cluster was
complete, ``make targets`` passed every row and the IR maps were drawn. The hand-off check then failed three rows,
"model port budgets at SS against the final database: 58 figures, worst difference 91.00 ps". Its model side timed
the ports with ``clk`` fixed at 1.0 ns. With that taken from the functional constraints (``950df52``), the check was
run again on the same build and passed 49 of 49, the models within 0.54 ps at SS, and the chains shifted as the
description gives them. ``make bump-currents`` and ``make review`` were run on the same build afterwards. The review
gave 20 cases as expected and its one listed miss, the bench's errors run at 0.909 ns.

Before and after
----------------

.. list-table:: Release 2.1 at 1.0 GHz (release run of ``484b597``) against release 3.0 at 1.1 GHz (release run of ``b3ac02b``)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - ``clk`` period
     - 1.0 ns
     - 0.909 ns
   * - Sign-off verdict, both workloads
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF OPEN``, 24 passed, 4 open (DR-48)
   * - Setup, func, SS / TT / FF
     - +78.3 / +184.1 / +240.3 ps
     - +73.6 / +150.1 / +186.8 ps
   * - Setup, shift, SS / TT / FF
     - +1,604.3 / +1,848.1 / +1,977.6 ps
     - +1,661.6 / +1,893.3 / +2,007.5 ps
   * - Setup, capture, SS / TT / FF
     - +4,468.0 / +4,617.7 / +4,699.5 ps
     - +4,513.2 / +4,649.6 / +4,722.4 ps
   * - Hold, every mode, SS / TT / FF
     - +24.4 / +15.5 / +6.5 ps
     - +24.9 / +15.2 / +8.6 ps
   * - SLVT share
     - 9.2% (9,473 of 103,314)
     - 12.0% (12,489 of 104,446)
   * - Hold buffers, func and shift
     - 2.77% (1.45% and 1.31%)
     - 3.24% (1.64% and 1.59%)
   * - Power, functional workload
     - 45.69 mW
     - 51.02 mW
   * - Power, shift workload
     - 14.89 mW
     - 14.99 mW
   * - Drop VDD / VSS, functional
     - 0.80% / 0.75%
     - 0.86% / 0.81%
   * - Drop VDD / VSS, shift
     - 0.19% / 0.12%
     - 0.15% / 0.12%
   * - Cells in the size check
     - 81,124
     - 80,552
   * - Scan flops, lockup latches
     - 20,041, 4
     - 20,045, 4
   * - Spare cells
     - 24 clusters, 336 cells, 21 in use
     - 26 clusters, 364 cells, none in use
   * - Die, pins
     - 231.444 x 176.58 um, 1,078 pins
     - the same outline and pin positions
   * - Bench, coverage, mutants
     - 12 of 12 runs, 100% / 99.57%, 29 of 30 and 20 of 20
     - 11 of 12 runs at 0.909 ns; at the whole ratio 12 of 12, 100% / 99.57%, 29 of 30 and 20 of 20

The SLVT share and the hold buffers rose with the shorter period, each well inside its target. Functional power rose
by 11.7%: the logic switches 1.1 times as often and the memories' added power rose from 18.0 to 19.8 mW.

Open
----

* The bench's errors run, and with it the bench, gatesim, coverage and mutant checks at 0.909 ns (DR-48). The bench
  is locked for this release.
* The shortest period that the design meets was not searched for. At 0.909 ns setup has +73.6 ps at SS.
* The pin positions are release 2.1's by construction (the same pin script and plan). No check compares them with
  release 2.1's DEF.
