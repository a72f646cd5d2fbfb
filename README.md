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

The signed-off release is **release 1.1**: release 1.0 with one functional ECO, which discards fill responses
outside the protocol and logs them with cause 8 (Interface, section "Fill port"). `make signoff-eco THREADS=12` on a
clean checkout of commit `8471b22`, with an empty build folder, gave `SIGNOFF PASS` for `gqr` with the functional and
the shift workload (29 checks passed in each), and the scan shift simulation, the four-state reset check, the target
script (41 of 41) and the hand-off views with their read-back (49 of 49) passed on that layout. The record is
[runs/eco_release_1_1.rst](runs/eco_release_1_1.rst).

Main is release 2.0 in the making: release 1.1's function in the RTL (the fill response change is now part of the
RTL and the testbench, and the ECO's machinery has left main), a floorplan designed from the data flow, and spare
cells for metal-only fixes. Release 2.0 is **not yet signed off**; the section "What is closed and what is open"
says where it stands. The figures below are release 1.1's until release 2.0's release run replaces them.

## Targets and results

Figures are release 1.1's, from the release run of commit `8471b22` (`make signoff-eco`), with release 1.0's from
the release run of commit `07d716d` beside them where the ECO moved them. Sign-off figures come from the two whole
sign-off runs, "own" figures from the project's scripts in the same run (`make eco-targets`, `make eco-scan-sim`).
The memories have typical views only, so slack, power and drop through them are estimates.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Hit throughput, both ports | at least 1.0 message a cycle | 1.0 | 1.0 | bench `+test=workload` |
| Hit latency, acceptance to write address | at most 12 cycles | 11 | 11 | bench `+test=workload` |
| Cells | at most 96,000 synthesized (the specification's limit) | 81,194 in the size check (81,404 synthesized from the patched RTL); 98,694 placed without fill | 80,612 in the size check; 98,532 placed | sign-off size check; `make eco-targets` |
| ECO changes | the ECO's goals | 399 cells added, 237 removed, 0 moved, 0 resized, 1,032 nets rerouted | | sign-off frozen and goals |
| Die area | at most 40,869 um2 (locked goal) | 40,868 um2, die 231.444 x 176.58 um, unchanged | 40,868 um2 | sign-off goals |
| Utilization, aspect | 56%, at most 1.4:1 | 55.7% with macros, die 1.31:1 | 55.6% | `make eco-targets` |
| Setup, func | met at SS with 5% OCV | +33.2 ps at SS, +163.6 ps at TT, +225.4 ps at FF | +35.3, +163.6, +224.4 ps | sign-off slack |
| Setup, shift and capture | met at SS | shift +1,553.7 / +1,845.8 / +1,994.1 ps; capture +4,413.2 / +4,582.2 / +4,674.7 ps at SS / TT / FF | shift +1,556.9 / +1,848.0 / +1,994.3, capture +4,414.0 / +4,582.7 / +4,675.1 ps | sign-off slack |
| Hold, every mode | met at SS, TT and FF | +20.4 ps at SS, +16.0 ps at TT, +7.8 ps at FF in each mode | the same | sign-off slack |
| SLVT share | at most 35% of instances | 4.1% (4,004 of 98,694) | 4.0% | `make eco-targets` |
| Hold buffers, both modes | under 8% of cell area | 2.25% (1.18% func, 1.07% shift) | 2.25% | `make eco-targets` |
| Static IR drop, functional workload | 2.4% per rail at the measured power | VDD 0.77% (5.40 mV), VSS 0.75% (5.25 mV) at 44.63 mW | the same at 44.59 mW | sign-off, functional workload |
| Static IR drop, shift workload | 2.4% per rail at the measured power | VDD 0.13% (0.90 mV), VSS 0.13% (0.94 mV) at 13.61 mW | VDD 0.13%, VSS 0.13% at 13.57 mW | sign-off, shift workload |
| Chains | 16, lengths within 2% | 16 of 1,250 to 1,259 flops (20,017 scan flops), 4 lockup latches | 1,250 and 1,251 (20,001) | `make eco-targets`, `make eco-scan-sim` |
| Shift groups | 20% to 30% of the flops each | 23.6%, 25.3%, 26.5%, 24.6% | 23.6%, 25.4%, 26.4%, 24.6% | `make eco-targets` |
| Clock skew at the registers, per group | no limit set (50 ps reported) | 21.9 to 36.3 ps at SS, 15.6 to 26.6 ps at FF | 22.9 to 36.3, 15.5 to 26.6 ps | `make eco-targets` |
| Coverage | 90% of lines and branches | 100% lines, 99.57% branches | the same | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the 14 mutants of the patched logic are killed (`eco/run_mutants.sh`) | 29 of 30, 20 of 20 | sign-off mutants |
| Equivalence | equal to the patched RTL | equiv and rtl 20,020 of 20,020 registers; `make eco-equivalence` equivalent | | sign-off, project proof |
| Hand-off views | load in the router and the timer, port budgets within a few ps | 49 of 49 checks; models within 0.99 ps at SS | 49 of 49 | `make eco-handoff-check` in the release run |

## Releases

Each release builds and signs off from its own commit, in a clean checkout with an empty build folder:

| Release | What it is | Commit | Build and sign-off |
|---|---|---|---|
| 1.0 | The RTL of commit `b9d7a8e` with the layout that the flow of commit `c89b9ba` builds from it; release run of commit `07d716d` ([runs/signoff.rst](runs/signoff.rst)) | `ae69a3d` (or `07d716d`) | `make gds`, then `make signoff THREADS=12` |
| 1.1 | Release 1.0's routed database with an all-layer functional ECO (fill responses outside the protocol); release run of commit `8471b22` ([runs/eco_release_1_1.rst](runs/eco_release_1_1.rst)) | `ae69a3d` (or `8471b22`) | `make eco-gds`, then `make signoff-eco THREADS=12` |
| 2.0 | Release 1.1's function in the RTL, laid out again from the data flow with spare cells | main | `make gds`, then `make signoff THREADS=12` |

A build of commit `d1a1e5a` gave release 1.0's DEF and netlist byte for byte equal to a build of `48ac2b5`. The
records of release 1.0 are `runs/signoff_release_1_0.csv` and `runs/signoff_shift_release_1_0.csv`; those of release
1.1 are `runs/signoff.csv` and `runs/signoff_shift.csv` until release 2.0's release run writes its own, when they are
kept as `runs/signoff_release_1_1.csv` and `runs/signoff_shift_release_1_1.csv`. Each release contains:

- the RTL of every unit with the self-checking testbench, the reference model and the two order models;
- the constraints of the `func`, `shift` and `capture` modes;
- the flow from synthesis to the GDS, which builds the same DEF and netlist byte for byte on every run;
- the hand-off views (GDS, LEF, Liberty at SS, FF and TT, netlists, SPEF, an SDC for each mode, the chain
  description) and their read-back;
- the integration notes in [doc/integration.rst](doc/integration.rst), with the IR maps of both workloads.

The outline is a die of 231.444 x 176.58 um (40,868 um2) with the core 2.16 um inside it on every side. The modes
are `func` at 1.0 GHz and `shift` and `capture` at 100 MHz, each timed at SS (0.63 V, 100 C), TT and FF, with static
IR drop in the functional and the shift workloads.

Before taking the block, a user should know:

- The memories have typical views only. Every path through a memory, the memory power and the drop that includes
  it are estimates (the integration notes, "Memory views and estimates").
- The hand-off GDS differs from another build of the same database in its date stamps only (run record "Hand-off
  views of the final layout").
- In release 1.1 an unexpected fill response takes one turn of the fill port (two cycles), like a used response, so
  the port is not free of it in the cycle after it, and a response whose id names a slot with a request outstanding
  is used whatever request it answers (the integration notes, "Known limits"). In release 1.0 a fill response with
  an id of `MISS_ENTRIES` or more, or to a slot with no request outstanding, is acted on.
- The specification, the interface and the integration notes describe release 1.1; the IR maps and the figures of
  the integration notes other than those it names are release 1.0's (run record "ECO of release 1.1").

## What is closed and what is open

Release 2.0, on main: the RTL and testbench are release 1.1's (the lock check and the bench pass on them, 16 of 16
bench items in the run of `signoff run signoff/gqr.toml --only lock,design,bench` on the first commit of release
2.0). Open: the floorplan plan and its review, the spare cells, the layout and its sign-off. The two weaknesses of
the bench listed below stay as they are, since the testbench is locked.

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
| `make ci` | The test command: sign-off of lock, design, bench, mutants and coverage, the reference model's tests, the four-state reset check, and the flow through placement with its floorplan, scan, equivalence and early constraint checks |
| `make` | The flow from synthesis to the GDS into `build/` |
| `make signoff` | The flow, a whole sign-off run with the functional workload and then one with the shift workload (each `--record`, one after the other), the scan shift simulation, the reset check, the target script, the IR maps, and the hand-off views with their read-back (outside CI; each whole run about an hour at 12 threads) |
| `make handoff` | The views for chip integration in `build/handoff/`: GDS, LEF, Liberty at SS, FF and TT, netlists with and without physical cells, SPEF, the SDC of each mode, the chain description and notes |
| `make handoff-check` | Reads every hand-off view back in the router and the timer, compares the models' port timing with the final database, and shifts every chain as the description gives it |
| `make final-timing` | Setup and hold of each mode at both corners on the final database |
| `make scan-sim` | Shift simulation through every chain of the final netlist |
| `make targets` | The figures that the sign-off command does not measure |
| `make picture` | The layout picture above |
| `make mutant-proof` | The equivalence proof of the one surviving mutant (outside CI) |
| `make model` | The two Murphi models of the order rules and their fault variants (outside CI) |

Documents: [doc/specification.rst](doc/specification.rst), [doc/interface.rst](doc/interface.rst),
[doc/integration.rst](doc/integration.rst), [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/index.rst).
