# Balustrade-GQR

Balustrade-GQR is a system-MMU guest queue router for ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Device messages arrive
on two 128-bit ingress ports, are looked up in a stream-table cache and a context-descriptor cache (with a 32-entry
stage-2 cache that translates descriptor addresses), and are written by an AXI4 write master into 64 guest queues
in memory. A miss tracker fetches missing descriptors over a 256-bit fill port while hits of other guests go on,
and keeps strict order within each queue. Software programs the block over a register port on its own 200 MHz
clock. The block has twelve SRAMs and full scan in 16 chains on four staggered shift clocks.

![Final layout by unit](runs/layout.png)

The picture shows the final layout without wires: standard cells coloured by the unit they belong to, the twelve
memories outlined with their wrapper names, and the pin groups on their edges. `make picture` draws it from the final
DEF with `scripts/layout_picture.py`.

## Status

The current release is **release 3.0**, the 1.1 GHz speed grade of release 2.1: release 2.1's function (the SECURE
change folded into the RTL and the testbench), laid out again on the same outline and pin positions with `clk` at
0.909 ns at SS. It is **not signed off**: `make signoff THREADS=12` on a clean checkout of commit `b3ac02b` with an
empty build folder gave `SIGNOFF OPEN` for `gqr` in the whole run with the functional workload (24 checks passed,
the goals `period_ns` at most 0.909 and `setup_slack_ns` at least +20 ps met) and `SIGNOFF OPEN` in the whole run
with the shift workload (24 passed). What stays open is the locked testbench's run `+test=errors +stray`,
which fails at the silicon's clock ratio of 5.5 on its own phase assumption (design review DR-48). With it open the
bench, gatesim, coverage and mutants checks cannot pass, and `tb/pending` lists the four. The same bench, coverage and
mutants pass at the nearest whole clock ratio (`make function-whole-ratio`). Every other check passed. The scan
shift simulation, the reset check, the floorplan check, the project's proof of the final netlist against the RTL, the
target script, the IR maps, the bump currents and the hand-off views with their read-back passed on the same
layout. The record is [runs/release_3_0.rst](runs/release_3_0.rst); `runs/signoff.csv` and `runs/signoff_shift.csv`
are its records.

## Targets and results

Figures are release 3.0's, from its release run on commit `b3ac02b` (`make signoff`), with release 2.1's from the
release run of commit `484b597` beside them. Sign-off figures come from the two whole sign-off runs, "own" figures
from the project's scripts in the same make run. The memories have typical views only, so slack, power and drop
through them are estimates.

| Target | Limit | Release 3.0 (1.1 GHz) | Release 2.1 (1.0 GHz) | Run |
|---|---|---|---|---|
| Clock `clk` | release 3.0: 0.909 ns at SS (goal), the specification's longest 1.0 ns | 0.909 ns | 1.0 ns | sign-off goals |
| Hit throughput, both ports | at least 1.0 message a cycle | 1.0 | 1.0 | bench `+test=workload` |
| Hit latency, acceptance to write address | at most 12 cycles | 11 | 11 | bench `+test=workload` |
| Cells | at most 96,000 synthesized (the specification's limit) | 80,552 in the size check | 81,124 in the size check | sign-off size check |
| Die area | at most 40,869 um2 (locked goal) | 40,868 um2, die 231.444 x 176.58 um, pins as release 2.1 | 40,868 um2 | sign-off goals |
| Setup, func | release 3.0 goal +20 ps at SS (release 2.1: +50 ps) | +73.6 ps at SS, +150.1 ps at TT, +186.8 ps at FF | +78.3, +184.1, +240.3 ps | sign-off slack and goals |
| Setup, shift and capture | met at SS | shift +1,661.6 / +1,893.3 / +2,007.5 ps; capture +4,513.2 / +4,649.6 / +4,722.4 ps at SS / TT / FF | shift +1,604.3 / +1,848.1 / +1,977.6 ps; capture +4,468.0 / +4,617.7 / +4,699.5 ps | sign-off slack |
| Hold, every mode | met at SS, TT and FF | +24.9 ps at SS, +15.2 ps at TT, +8.6 ps at FF | +24.4, +15.5, +6.5 ps | sign-off slack |
| Port skew, `clk` | within 5% of the period at every corner (45.45 ps) | 11.1 ps at SS, 8.7 ps at TT | within 50 ps | sign-off clocks |
| Units in their planned regions | the floorplan check on the placed design | every unit 100% inside its region, 12 of 12 memories as planned, pins on their planned edges | release 2.0's placement | `make check-floorplan` |
| Spare cells | in every region, about 0.4% of the cell area; two clusters in the register file's and the write master's regions | 26 clusters, 364 cells, 62.9 um2 (0.40% of 15,829 um2 of cells), every cluster complete | 21 of 336 in use, 24 clusters | `make spare-cells` |
| SLVT share | at most 35% of instances | 12.0% (12,489 of 104,446) | 9.2% | `make targets` |
| Hold buffers, both modes | under 8% of cell area | 3.24% (1.64% func, 1.59% shift) | 2.77% | `make targets` |
| Chains | 16, lengths within 2% | 16 of 1,252 and 1,253 flops (20,045 scan flops), 4 lockup latches | 16 of 1,252 and 1,253 flops (20,041), 4 lockup latches | `make targets`, `make scan-sim` |
| Shift groups | 20% to 30% of the flops each | 23.5%, 25.3%, 26.4%, 24.7% | 23.6%, 25.3%, 26.4%, 24.7% | `make targets` |
| Static IR drop, functional workload | 2.4% per rail at the measured power | VDD 0.86% (6.02 mV), VSS 0.81% (5.69 mV) at 51.02 mW | VDD 0.80%, VSS 0.75% at 45.69 mW | sign-off, functional workload |
| Static IR drop, shift workload | 2.4% per rail at the measured power | VDD 0.15% (1.04 mV), VSS 0.12% (0.85 mV) at 14.99 mW | VDD 0.19%, VSS 0.12% at 14.89 mW | sign-off, shift workload |
| Coverage | 90% of lines and branches | open at 0.909 ns (DR-48); 100% lines (1,564), 99.57% branches (700 of 703) at the whole ratio | 100% lines, 99.57% branches | sign-off coverage; `make function-whole-ratio` |
| Mutants | 85% of 30, 70% of 20 in control | open at 0.909 ns (DR-48); 29 of 30, 20 of 20 at the whole ratio | 29 of 30, 20 of 20 | sign-off mutants; `make function-whole-ratio` |
| Bench and gate simulation | every run passes | 11 of 12 runs (15 of 16 items), 22 of 24 on the netlists; the errors run open (DR-48) | 12 of 12 runs, 24 of 24 | sign-off bench and gatesim |
| Equivalence | equal to the RTL | equiv and rtl passed; the project's proof of the final netlist equivalent (`make final-equivalence`) | passed | sign-off, `make final-equivalence` |
| Hand-off views | load in the router and the timer, port budgets within a few ps | 49 of 49 checks after the clock fix; models within 0.54 ps at SS | 49 of 49 checks | `make handoff-check` |

## Releases

Each release builds and signs off from its own commit, in a clean checkout with an empty build folder:

| Release | What it is | Commit | Build and sign-off |
|---|---|---|---|
| 1.0 | The RTL of commit `b9d7a8e` with the layout that the flow of commit `c89b9ba` builds from it; release run of commit `07d716d` ([runs/signoff.rst](runs/signoff.rst)) | `ae69a3d` (or `07d716d`) | `make gds`, then `make signoff THREADS=12` |
| 1.1 | Release 1.0's routed database with an all-layer functional ECO (fill responses outside the protocol); release run of commit `8471b22` ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)) | `ae69a3d` (or `8471b22`) | `make eco-gds`, then `make signoff-eco THREADS=12` |
| 2.0 | Release 1.1's function in the RTL, laid out again from the data flow with spare cells; release run of commit `20dafa8` ([runs/release_2_0.rst](runs/release_2_0.rst)) | `20dafa8` | `make gds`, then `make signoff THREADS=12` |
| 2.1 | Release 2.0's routed database with a metal-only ECO on its spare cells (`CTRL.SECURE`, Non-secure queue writes, ID revision 0x03); release run of commit `484b597` ([runs/release_2_1.rst](runs/release_2_1.rst)) | `484b597` | `make eco-gds`, then `make signoff-eco THREADS=12` (which also builds the GDS) |
| 3.0 | Release 2.1's function in the RTL, laid out again with the same outline and pins for `clk` at 1.1 GHz (0.909 ns), with a second spare cluster in the register file's and the write master's regions; release run of commit `b3ac02b` ([runs/release_3_0.rst](runs/release_3_0.rst)), `SIGNOFF OPEN` with the testbench's errors run listed | `b3ac02b` (main) | `make signoff THREADS=12` (which also builds the GDS) |

A build of commit `d1a1e5a` gave release 1.0's DEF and netlist byte for byte equal to a build of `48ac2b5`. The
records of release 1.0 are `runs/signoff_release_1_0.csv` and `runs/signoff_shift_release_1_0.csv`, those of release
1.1 `runs/signoff_release_1_1.csv` and `runs/signoff_shift_release_1_1.csv`, those of release 2.0
`runs/signoff_release_2_0.csv` and `runs/signoff_shift_release_2_0.csv`, those of release 2.1
`runs/signoff_release_2_1.csv` and `runs/signoff_shift_release_2_1.csv`, and those of release 3.0 `runs/signoff.csv`
and `runs/signoff_shift.csv`. Each release contains:

- the RTL of every unit with the self-checking testbench, the reference model and the two order models;
- the constraints of the `func`, `shift` and `capture` modes;
- the flow from synthesis to the GDS, which builds the same DEF and netlist byte for byte on every run;
- the hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF, an SDC for each mode, the chain
  description) and their read-back;
- the integration notes in [doc/integration.rst](doc/integration.rst), with the IR maps of both workloads.

The outline is a die of 231.444 x 176.58 um (40,868 um2) with the core 2.16 um inside it on every side. The modes are
`func` at 1.0 GHz (1.1 GHz in release 3.0) and `shift` and `capture` at 100 MHz, each timed at SS (0.63 V, 100 C), TT
and FF, with static IR drop in the functional and the shift workloads.

Before taking the block, a user should know:

- The memories have typical views only. Every path through a memory, the memory power and the drop that includes
  it are estimates (the integration notes, "Memory views and estimates").
- The hand-off GDS differs from another build of the same database in its date stamps only (run record "Hand-off
  views of the final layout").
- Releases 2.1 and 3.0 drive `axi_awprot` = 3'b010 after reset, where release 2.0 drives 3'b000: a system whose queues
  lie in Secure memory must set `CTRL.SECURE` while the block is disabled and idle (the integration notes, "Release
  2.1").
- In releases 1.1 to 3.0 an unexpected fill response takes one turn of the fill port (two cycles), like a used
  response, so the port is not free of it in the cycle after it, and a response whose id names a slot with a request
  outstanding is used whatever request it answers (the integration notes, "Known limits"). In release 1.0 a fill
  response with an id of `MISS_ENTRIES` or more, or to a slot with no request outstanding, is acted on.
- The specification, the interface, the integration notes and the reference model describe release 3.0, which has
  release 2.1's function and `ID` with `clk` at 1.1 GHz. The reference model holds no clock figure, so it serves both.
  The integration notes give release 3.0's power, drop and bump currents from its release run, and keep the
  earlier releases' tables under their names. The power grid's meshes and the bumps are the same in releases 2.0 to
  3.0 (`make bump-table`).
- A write that the core has finished just before `rst_n` falls, while its acknowledge is still crossing, is answered
  and then lost to the reset, in every release (design review DR-47); software writes again after the initialization.

## What is closed and what is open

Release 3.0, from commit `b3ac02b` (the figures above; the hand-off check's clock fix is commit `950df52`). Closed:
release 2.1's RTL and testbench folded into `rtl/` and `tb/` (the testbench equal to the locked one, `signoff lock`
passes); `clk` at 0.909 ns in the constraints and the design description with the port budgets in picoseconds;
the measurement by path class before any change and the repair plan for the new period (run record "Release 3.0":
every class closed at the tree stage's repair, so no RTL path was re-pipelined, the hit latency stays 11 cycles and
the floorplan plan is release 2.0's); the second spare clusters; the chains' reset synchronizer stages kept together;
the goals `period_ns` at most 0.909 and `setup_slack_ns` at least +20 ps met (+73.6 ps at SS); hold at every corner
(+8.6 ps at FF); 24 checks passed in each whole run; the scan shift simulation, the reset check, the floorplan check,
the proof of the final netlist and the spare cells on the release layout; the review of the change (design review
DR-46 to DR-48, `make review`: 20 cases as expected on the release layout, the errors run its one listed miss); the
per-site bump currents (`make bump-currents`); the specification, interface and integration notes at 1.1 GHz. CI
passes (run record "The whole CI run": 16 min 10 s on a fresh clone of `f043cf5`).

Release 3.0. Open:

- The locked testbench's run `+test=errors +stray` fails at the silicon's clock ratio ("a stray pushed 0 cycles after
  an ERR_LOG0 write taken -3 cycles after reg_req, not -4"). Its log sweep assumes that `clk` and `reg_clk` keep one
  phase, which holds only at a whole ratio, and the RTL is not at fault (design review DR-48). With one run failing,
  the sign-off command cannot run coverage or mutants, and gatesim fails the same run on both netlists, so bench,
  gatesim, coverage and mutants stand in `tb/pending` and both whole runs end `SIGNOFF OPEN`, not `SIGNOFF PASS`. The
  bench is locked for this release, so the fix (a sweep that takes each access's own crossing cycle, or accepts
  either cycle) waits for a new lock. `make function-whole-ratio` runs the same bench, coverage and mutants with
  `reg_clk` at 4.55 ns, five of the simulator's 0.910 ns `clk` periods: 12 of 12 runs (16 of 16 items), 100% of lines, 99.57% of
  branches, 29 of 30 mutants and 20 of 20 in control logic. That run is not the sign-off.
- The hand-off check failed in the release run of `b3ac02b`, because its model side timed the ports at a fixed
  1.0 ns clock; with the fix of `950df52` it was run again on the same build (49 of 49 passed, the models' port timing within 0.54 ps at SS, 0.34 ps at FF and 0.40 ps at TT, and every chain shifted as the description gives it).
- The goal "every unit in its planned region" is held by the floorplan check, not by the sign-off command.
- The shortest period that the design meets is not measured; setup at SS has +73.6 ps at 0.909 ns.

Release 2.1, from commit `484b597`, whose `eco/` folder holds the files named here. Closed: the RTL change (`eco/secure_rtl.patch`) and the specification, interface,
integration notes and reference model of release 2.1; the ECO plan in the run record "Release 2.1" and its review
(design review DR-43 to DR-45, each with its fix and test); the connection table `eco/secure_connections.tsv` on 21
spare cells of five clusters and the scripted ECO stage that routes only the nets it changes; the frozen check on the
base layers, ports, pins, outline, clock tree and M6 to M9 with no cell added, removed, moved or resized and 53 nets
rerouted, and eight masks changed (M2 to M5, V1 to V4); the project's two-step proof of the ECO's netlist against release 2.1's RTL and its planted-connection run;
the release 2.1 testbench (`eco/secure_tb.patch`), which fails on release 2.0's RTL, with the two weaknesses that
release 1.1 listed closed (the early-response case made in 18 of 18 attempts, the "used after reuse" halves of the
known limits tested) and 11 mutants of the changed logic, all killed; the release run with both whole sign-off runs
passing; the IR maps, layout picture and integration notes of release 2.1. CI runs release 2.0's and release 2.1's
bench, mutants and coverage (run record "The whole CI run": 17 min 34 s on a fresh clone of `ded1105`).

Release 2.1. Open:

- The proof of the ECO's netlist against release 2.1's RTL is made in two steps, the patched RTL against its
  synthesized netlist and the layout's netlist against that netlist register by register, since a single-step proof
  in the mode of release 2.0's proof, with release 2.0's synthesis stages as hints, found no relation between the
  registers and ended without an answer (run record "Release 2.1", section "Equivalence"). The second step reads a copy
  of the netlist in which the two spare flops carry the names of the registers they hold and the unused spare flops
  and lockup latches, which feed only scan inputs, are taken out.
- `eco/run_mutants.sh` takes about 7 minutes at 4 jobs; CI gives it 12.
- The goal "every unit in its planned region" is held by the test command's floorplan check, not by the sign-off
  command, as in release 2.0; the ECO moves no cell.
- Spares left after release 2.1: 293 gates and 22 scan flops of the 336 spare cells (integration notes, "Spare cells"). The register file's cluster has
  XOR2x2 and BUFx2 left and no spare flop.

Release 2.0, from commit `20dafa8`. Closed: the RTL and testbench of release 1.1 (the testbench is the locked one, and
the RTL is frozen at `529d28f`); the floorplan plan in the Specification's section "Floorplan" with its data file
`flow/floorplan_plan.json`; its review (design review DR-31 to DR-42, each with its fix and test); the spare cells in
every region; the flow that builds the plan; the floorplan check that holds the placed design to it, seen to fail on a
planted copy (`make check-floorplan-fault`); the tables of the specification held to the plan file
(`tests/floorplan/spec_tables.py`); the release run with both whole sign-off runs passing and setup at +77.8 ps at
SS against the goal of +50 ps; the layout picture, IR maps and integration notes of release 2.0; the
proof of the final netlist against the RTL. CI passes (run record "The whole CI run").

Open:

- A check of this project is not a sign-off figure: the goal "every unit in its planned region" stands in the
  sign-off configuration as a comment and is held by the test command's floorplan check, since the sign-off command
  has no figure for it.
- The spare cells passed the sign-off command's size, equiv, rtl, structure, crossings, placement, drc, lvs and
  constrained checks in a trial build with spares; that build's electrical check failed on the slew at two
  clock-tree leaves of an ingress clock gate (0.47 ns against 0.32 ns). The release layout passes electrical.
- Figures that got worse against release 1.1, each within its limit, with their causes in the run record "Release
  2.0": hold at FF +6.5 ps (+7.8 ps); the SLVT share 9.2% (4.1%), all of the rise in the data paths' repair to +60
  ps; the hold buffers 2.77% (2.25%), 63 of the 88.5 um2 of the rise at ingress, most at the scan inputs of the key
  store, which the plan moved into the miss tracker's region, where its chain links see 2 to 6 ps more clock skew;
  power 45.69 and 14.89 mW (44.63 and 13.61 mW), from 15% more wire; the shift drop on VDD 0.19% (0.13%).
- The two weaknesses of the bench that release 1.1 listed stayed in release 2.0, whose testbench was locked; release
  2.1's bench closes them.

Release 1.1. Closed: the specification and interface, the review table with the two reviews of the release 1.1 change (DR-18 to
DR-30), the two order models (`make model`), the RTL of every unit at full size, the self-checking testbench with
coverage and mutants in CI for both releases, the reference model, the constraints of the three modes, the flow
from synthesis to the GDS, the ECO with its own sign-off configuration, the equivalence proof of the ECO's netlist
(`make eco-equivalence`), the hand-off views with their read-back, the integration notes and the IR maps. The
warning classes of synthesis and the router are recorded with count and reason in the tools' log excerpts
(`make log-classes`). CI passes (run record "The whole CI run": 15 min 38 s on a fresh clone of `992b784`).

Release 1.1. Open: nothing was listed in `signoff/pending`. The change request asked that the fill port never stall on a stray
response; the ECO that kept the port ready missed setup by up to 437 ps, so a stray takes one port turn, as stated
above (design review DR-27). An equivalence proof of the ECO's netlist against the patched RTL itself, in the mode
that release 1.0's proof uses, ended without an answer; the proof against the patched RTL's synthesized netlist
passes, and the sign-off command's rtl check compares with the RTL.

## Using it

The tools are the sign-off command `signoff`, which the project needs and which alone decides sign-off,
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, KLayout for the layout picture, and the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, the same at a whole clock ratio (`make function-whole-ratio`), the reference model's tests, the specification's tables, the four-state reset check, and the flow through placement with its floorplan, scan, equivalence and early constraint checks |
| `make` | The flow from synthesis to the GDS into `build/` |
| `make signoff` | The flow, a whole sign-off run with the functional workload and then one with the shift workload (each `--record`, one after the other), the scan shift simulation, the reset check, the floorplan check, the proof of the final netlist, the spare cells, the target script, the IR maps, the bump currents, and the hand-off views with their read-back (outside CI; each whole run about 80 minutes at 12 threads) |
| `make path-classes` | Setup paths of the functional mode by class, on the final database or on the placed one (`CLASS_STAGE=3_place`) |
| `make function-whole-ratio` | The bench, coverage and mutants with `reg_clk` at five periods of `clk` (`signoff/gqr_whole_ratio.toml`), standing in while the errors run is open |
| `make review`, `make review-port-timing` | The design review's cases on the final layout, and each port group's worst slack at SS and FF |
| `make bump-currents` | The current each bump site feeds in both workloads, from the whole sign-off runs |
| `make bump-table` | Each bump site's rail and feed points, for the integration notes |
| `make handoff` | The views for chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, FF and TT, netlists with and without physical cells, SPEF, the SDC of each mode, the chain description and notes |
| `make handoff-check` | Reads every hand-off view back in the router and the timer, compares the models' port timing with the final database, and shifts every chain as the description gives it |
| `make final-timing` | Setup and hold of each mode at both corners on the final database |
| `make scan-sim` | Shift simulation through every chain of the final netlist |
| `make targets` | The figures that the sign-off command does not measure |
| `make picture` | The layout picture above |
| `make final-equivalence` | The proof of the final netlist against the RTL, scan held off |
| `make check-floorplan` | Holds the placed design to the floorplan plan and the scan targets (`make check-floorplan-fault` shows it failing on a planted copy) |
| `make floorplan-report` | The plan against the final layout: unit places, pin distances, bus lengths, worst paths and congestion |
| `make spare-cells` | The spare cells of the final layout by region, and whether every cluster is complete |
| `make mutant-proof` | The equivalence proof of the one surviving mutant (outside CI) |
| `make model` | The two Murphi models of the order rules and their fault variants (outside CI) |

Documents: [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/index.rst).
