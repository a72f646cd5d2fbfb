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

The current release is **release 2.1**: release 2.0's routed database with one functional change made in the metal
layers alone on release 2.0's spare cells. The queue writes are Non-secure after reset (`axi_awprot` = 3'b010),
`CTRL.SECURE` makes them Secure, and `ID` reads revision 0x03. Its RTL is release 2.0's RTL with
`eco/secure_rtl.patch`, and its testbench release 2.0's with `eco/secure_tb.patch`; `make eco-src` applies both to a
copy in `build/eco/src`, and main's `rtl/` and `tb/` stay release 2.0's so that `make` rebuilds release 2.0's
database. It is **signed off** on commit `484b597`: `make signoff-eco THREADS=12` on a clean checkout with an empty
build folder built release 2.0's layout, applied the ECO and gave `SIGNOFF PASS` for `gqr` in a whole run with the
functional workload (29 checks passed, the frozen check and the goals of no cell added, removed, moved or
resized among them) and in a whole run with the shift workload (29 passed), one after the other; the scan shift
simulation, the reset check, the project's equivalence proof and its planted-fault run, the target script, the IR
maps and the hand-off views with their read-back passed on the same layout. The record is
[runs/release_2_1.rst](runs/release_2_1.rst); `runs/signoff.csv` and `runs/signoff_shift.csv` are its records.

## Targets and results

Figures are release 2.1's, from its release run on commit `484b597` (`make signoff-eco`), with release 2.0's from the
release run of commit `20dafa8` beside them. Sign-off figures come from the two whole sign-off runs, "own" figures
from the project's scripts in the same run (`make eco-targets`, `make eco-scan-sim`). The memories have typical views
only, so slack, power and drop through them are estimates.

| Target | Limit | Release 2.1 | Release 2.0 | Run |
|---|---|---|---|---|
| Hit throughput, both ports | at least 1.0 message a cycle | 1.0 | 1.0 | bench `+test=workload` |
| Hit latency, acceptance to write address | at most 12 cycles | 11 | 11 | bench `+test=workload` |
| Cells | at most 96,000 synthesized (the specification's limit) | 81,124 in the size check (81,367 synthesized, release 2.1's RTL); 103,314 placed without fill, release 2.0's | 81,194 in the size check (81,392 synthesized); 103,314 placed without fill | sign-off size check |
| Die area | at most 40,869 um2 (locked goal) | 40,868 um2, die 231.444 x 176.58 um, unchanged | 40,868 um2 | sign-off goals |
| Utilization, aspect | 56%, at most 1.4:1 | 56.4% with macros (sign-off 56.35%), die 1.31:1 | 56.4% with macros, die 1.31:1 | sign-off placement |
| Metal-only change | no cell added, removed, moved or resized; base layers, pins, clock tree and M6 to M9 kept (release 2.1's goals) | 0, 0, 0, 0 cells; 53 nets rerouted; frozen check 14 of 14 | (not a change) | sign-off frozen and goals |
| Setup, func | release goal +50 ps at SS | +78.3 ps at SS, +184.1 ps at TT, +240.3 ps at FF | +77.8, +184.4, +241.3 ps | sign-off slack and goals |
| Setup, shift and capture | met at SS | shift +1,604.3 / +1,848.1 / +1,977.6 ps; capture +4,468.0 / +4,617.7 / +4,699.5 ps at SS / TT / FF | shift +1,604.3 / +1,848.1 / +1,977.6 ps; capture +4,468.1 / +4,617.7 / +4,699.6 ps | sign-off slack |
| Hold, every mode | met at SS, TT and FF | +24.4 ps at SS, +15.5 ps at TT, +6.5 ps at FF | +24.4, +15.5, +6.5 ps | sign-off slack |
| Units in their planned regions | the floorplan check on the placed design | release 2.0's placement, no cell moved | every unit and pin group within its plan | `make check-floorplan` (release 2.0), frozen check |
| Spare cells | in every region, about 0.4% of the cell area | 21 of 336 in use, 293 gates and 22 scan flops left in 24 clusters | 24 clusters, 336 cells, 58.1 um2 (0.37%) | `make eco-spare-cells` |
| SLVT share | at most 35% of instances | 9.2% (9,473 of 103,314) | 9.2% (9,473 of 103,314) | `make eco-targets` |
| Hold buffers, both modes | under 8% of cell area | 2.77% (1.45% func, 1.31% shift) | 2.77% (1.45% func, 1.31% shift) | `make eco-targets` |
| Chains | 16, lengths within 2% | 16 of 1,252 and 1,253 flops (20,041 scan flops), 4 lockup latches | 16 of 1,252 and 1,253 flops (20,041 scan flops), 4 lockup latches | `make eco-targets`, `make eco-scan-sim` |
| Shift groups | 20% to 30% of the flops each | 23.6%, 25.3%, 26.4%, 24.7% | 23.6%, 25.3%, 26.4%, 24.7% | `make eco-targets` |
| Clock skew at the registers, per group | no limit set (50 ps reported) | 22.0 to 45.4 ps at SS, 17.0 to 33.6 ps at FF | 22.0 to 45.4 ps at SS, 17.0 to 33.6 ps at FF | `make eco-targets` |
| Static IR drop, functional workload | 2.4% per rail at the measured power | VDD 0.80% (5.58 mV), VSS 0.75% (5.27 mV) at 45.69 mW | VDD 0.80% (5.58 mV), VSS 0.75% (5.27 mV) at 45.69 mW | sign-off, functional workload |
| Static IR drop, shift workload | 2.4% per rail at the measured power | VDD 0.19% (1.31 mV), VSS 0.12% (0.84 mV) at 14.89 mW | VDD 0.19% (1.31 mV), VSS 0.12% (0.84 mV) at 14.89 mW | sign-off, shift workload |
| Coverage | 90% of lines and branches | 100% lines (1,564), 99.57% branches (700 of 703) | 100% lines, 99.57% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; 11 of 11 of the change (`eco/run_mutants.sh`) | 29 of 30, 20 of 20 | sign-off mutants |
| Equivalence | equal to the RTL | equiv and rtl passed; the project's two-step proof equivalent (`make eco-equivalence`) | equiv and rtl passed; the project's proof equivalent | sign-off, project proof |
| Hand-off views | load in the router and the timer, port budgets within a few ps | 49 of 49 checks | 49 of 49; models within 0.83 ps at SS | `make eco-handoff-check` in the release run |

## Releases

Each release builds and signs off from its own commit, in a clean checkout with an empty build folder:

| Release | What it is | Commit | Build and sign-off |
|---|---|---|---|
| 1.0 | The RTL of commit `b9d7a8e` with the layout that the flow of commit `c89b9ba` builds from it; release run of commit `07d716d` ([runs/signoff.rst](runs/signoff.rst)) | `ae69a3d` (or `07d716d`) | `make gds`, then `make signoff THREADS=12` |
| 1.1 | Release 1.0's routed database with an all-layer functional ECO (fill responses outside the protocol); release run of commit `8471b22` ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)) | `ae69a3d` (or `8471b22`) | `make eco-gds`, then `make signoff-eco THREADS=12` |
| 2.0 | Release 1.1's function in the RTL, laid out again from the data flow with spare cells; release run of commit `20dafa8` ([runs/release_2_0.rst](runs/release_2_0.rst)) | `20dafa8` | `make gds`, then `make signoff THREADS=12` |
| 2.1 | Release 2.0's routed database with a metal-only ECO on its spare cells (`CTRL.SECURE`, Non-secure queue writes, ID revision 0x03); release run of commit `484b597` ([runs/release_2_1.rst](runs/release_2_1.rst)) | `484b597` | `make eco-gds`, then `make signoff-eco THREADS=12` (which also builds the GDS) |
| 3.0 | Release 2.1's function in the RTL, laid out again with the same outline and pins for `clk` at 1.1 GHz (0.909 ns), with a second spare cluster in the register file's and the write master's regions; in progress, no release run yet | main | `make signoff THREADS=12` (which also builds the GDS) |

A build of commit `d1a1e5a` gave release 1.0's DEF and netlist byte for byte equal to a build of `48ac2b5`. The
records of release 1.0 are `runs/signoff_release_1_0.csv` and `runs/signoff_shift_release_1_0.csv`, those of release
1.1 `runs/signoff_release_1_1.csv` and `runs/signoff_shift_release_1_1.csv`, those of release 2.0
`runs/signoff_release_2_0.csv` and `runs/signoff_shift_release_2_0.csv`, and those of release 2.1 `runs/signoff.csv`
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
  Until release 3.0's release run, the integration notes' layout, power and drop figures are those of the release that
  each table names. The integration notes' figures that name the run record "Sign-off of the final layout" are release
  1.0's; the power grid's meshes and the bumps are the same in releases 2.0 and 2.1, and the bump table is generated
  from release 2.0's floorplan (`make bump-table`).

## What is closed and what is open

Release 2.1, from commit `484b597`. Closed: the RTL change (`eco/secure_rtl.patch`) and the specification, interface,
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
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage of release 2.0 and of release 2.1, the mutants of release 2.1's change, the reference model's tests, the four-state reset check of both releases, and the flow through placement with its floorplan, scan, equivalence and early constraint checks |
| `make` | The flow from synthesis to the GDS into `build/` |
| `make signoff` | The flow, a whole sign-off run with the functional workload and then one with the shift workload (each `--record`, one after the other), the scan shift simulation, the reset check, the target script, the IR maps, and the hand-off views with their read-back (outside CI; each whole run about an hour at 12 threads) |
| `make signoff-eco` | Release 2.1: release 2.0's flow, the ECO and its GDS, both whole sign-off runs of `signoff/gqr_eco.toml`, and the project's checks and proof on the ECO's layout (outside CI) |
| `make eco-src`, `make eco-gds` | Release 2.1's patched sources in `build/eco/src`; the ECO on release 2.0's final database and its GDS in `build/eco/flow` |
| `make eco-plan-equivalence`, `make eco-equivalence`, `make eco-equivalence-fault` | The proof of the connection table on release 2.0's netlist, of the ECO's final netlist, and the proof seen to fail on a copy with one changed connection |
| `make eco-spare-cells` | The spare cells of the ECO's layout by region, in use and left |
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
