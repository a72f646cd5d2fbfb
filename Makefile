SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
DESIGN ?= design.json
SIGNOFF_CONFIG ?= signoff/gqr.toml

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT
MEMORIES := fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64
MEMORY_VIEWS := $(MEMORIES:%=build/views/%.lib)
SLOW_LIBS := $(foreach flavour,$(FLAVOURS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))
FAST_LIBS := $(foreach flavour,$(FLAVOURS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_FF_nldm_2*.lib*)))
FILLERS := $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) DECAPx1_ASAP7_75t_$(flavour) \
    DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MEMORY_LEFS := $(MEMORIES:%=$(PLATFORM_DIR)/lef/%.lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Synthesis may use no cell that the flow bars, no flip-flop without a scan twin and no latch.
BARRED_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

include tools/tools.mk

RTL_FILES = $(shell python3 scripts/design_files.py $(DESIGN) files)
RTL_INCLUDES = $(shell python3 scripts/design_files.py $(DESIGN) inc)
RTL_TOP = $(shell python3 scripts/design_files.py $(DESIGN) top)

# the constraints that synthesis and layout read
SHARED_SDC := constraints/gqr_arrival.sdc constraints/gqr_margins.sdc constraints/gqr_func_interfaces.sdc constraints/gqr_scan_ports.sdc
SYNTH_SDC := constraints/gqr_func.sdc $(SHARED_SDC)
FLOW_SDC := constraints/gqr_flow.sdc $(SHARED_SDC)

SYNTH_DIR := build/synth
FLOW_WORK := build/flow
RESULTS := $(FLOW_WORK)/results/asap7/gqr/base
LOGS := $(FLOW_WORK)/logs/asap7/gqr/base
REPORTS := $(FLOW_WORK)/reports/asap7/gqr/base
STAMPS := $(FLOW_WORK)/stamps
PLACED_DEF := $(RESULTS)/3_place.def
FINAL_DEF := $(RESULTS)/6_final.def
MODE_SDC := constraints/gqr_func.sdc constraints/gqr_shift.sdc constraints/gqr_capture.sdc $(SHARED_SDC)
CHAINS := $(FLOW_WORK)/scan_chains.json
EQUIV_DIR := $(realpath build)/flow/equivalence

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(THREADS) $(ORFS_TOOL_ARGS) \
    DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*'

.DELETE_ON_ERROR:

# everything the committed files build, to the GDS
.DEFAULT_GOAL := all
.PHONY: all
all: gds

.PHONY: views synth floorplan place place-timing cts route eco final gds final-timing early check-floorplan equivalence \
    final-equivalence check-floorplan-fault \
    ci-flow FORCE
FORCE:

# A stage restarts when the content of its inputs changes: its stamp holds their hashes and is
# rewritten only when they differ.
define content_stamp
$(STAMPS)/$(1).sha: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# memory views
views: $(MEMORY_VIEWS)
$(MEMORY_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py --source $(LIB_DIR) --out build/views $(MEMORIES)

# synthesis
$(eval $(call content_stamp,synth,$(DESIGN) $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(MEMORY_VIEWS),$(FLAVOURS) $(BARRED_CELLS),$(MEMORY_VIEWS)))
synth: $(SYNTH_DIR)/gqr_top.v
$(SYNTH_DIR)/gqr_top.v: $(STAMPS)/synth.sha $(MEMORY_VIEWS)
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_TOP='$(RTL_TOP)' SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MEMORY_VIEWS)' \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS='$(CELL_LEFS) $(MEMORY_LEFS)' SYNTH_DONT_USE='$(BARRED_CELLS)' \
	SYNTH_SDC=$(firstword $(SYNTH_SDC)) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

# layout: netlist in
$(eval $(call content_stamp,netlist,$(SYNTH_DIR)/gqr_top.v $(FLOW_SDC) flow/config.mk $(MEMORY_VIEWS),,$(SYNTH_DIR)/gqr_top.v))
$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/gqr_top.v $(RESULTS)/1_2_yosys.v
	cp constraints/gqr_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/1_synth.log

# floorplan: outline, memories, scan flops, taps, power grid, bump sources
$(eval $(call content_stamp,floorplan,flow/config.mk flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl scripts/bump_sources.py \
    flow/floorplan_plan.json flow/plan.tcl flow/regions.tcl flow/floorplan_finish.tcl scripts/floorplan_plan.py))
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl
	python3 scripts/bump_sources.py $(RESULTS)/2_floorplan.def --supply 0.63 \
	    --vsrc-dir $(FLOW_WORK)/sources --toml signoff/gqr_power.toml

# placement: pins, global placement, chains, repair, legal placement and its checks
$(eval $(call content_stamp,place,flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_checks.tcl flow/floorplan_plan.json \
    flow/regions_release.tcl flow/spares.tcl))
place: $(PLACED_DEF)
$(PLACED_DEF): $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/3_*.log
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(PNR_RUN) flow/write_def.tcl
	cp $(RESULTS)/scan_chains.json $(CHAINS)

# setup and hold of each mode on the placed design
place-timing: $(PLACED_DEF)
	for mode in func shift capture; do \
	    LIBS='$(SLOW_LIBS) $(MEMORY_VIEWS)' CLOCK_TREE_BUILT=0 ODB_FILE=$(RESULTS)/3_place.odb MODE_SDC=constraints/gqr_$$mode.sdc \
	    REPORT=$(REPORTS)/3_place_timing_$$mode.rpt $(PNR_RUN) flow/mode_timing.tcl > $(LOGS)/3_place_timing_$$mode.log || exit 1; \
	    head -3 $(REPORTS)/3_place_timing_$$mode.rpt | sed "s/^/$$mode /"; \
	done

# clock trees: multiplexers at the centre, memory clock pins ahead, the trees, constraints read again, repair
$(eval $(call content_stamp,cts,flow/config.mk tools/flow.mk flow/cts_prepare.tcl flow/cts_finish.tcl $(FLOW_SDC)))
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(PLACED_DEF) $(STAMPS)/cts.sha
	$(ORFS) do-cts
	@! grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/4_1_cts.log

# routing: global route with repair and antennas, detailed route, filler cells
$(eval $(call content_stamp,route,flow/config.mk))
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell

# ECO on the routed database: the last setup and hold misses on extracted wires, one mode a pass, each at
# both corners so that hold buffers at the fast corner see setup at the slow one; setup is repaired to the
# release's goal of +50 ps
ECO_MODES := func shift capture
ECO_SETUP_MARGIN := 50
$(eval $(call content_stamp,eco,$(ECO_SCRIPT) flow/final_prepare.tcl $(MODE_SDC),$(ECO_MODES) $(ECO_SETUP_MARGIN)))
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco.sha
	cp $< $(RESULTS)/5_4_eco.odb
	rm -f $(REPORTS)/5_4_eco.rpt
	for mode in $(ECO_MODES); do \
	    SLOW_LIBS='$(SLOW_LIBS) $(MEMORY_VIEWS)' FAST_LIBS='$(FAST_LIBS) $(MEMORY_VIEWS)' MODE=$$mode \
	    SETUP_MARGIN=$(ECO_SETUP_MARGIN) ODB_IN=$(RESULTS)/5_4_eco.odb ODB_OUT=$(RESULTS)/5_4_eco.odb FILLERS='$(FILLERS)' THREADS=$(THREADS) \
	    $(PNR_RUN) $(ECO_SCRIPT) > $(LOGS)/5_4_eco_$$mode.log || exit 1; \
	    grep -E -A3 '^(before|after):' $(LOGS)/5_4_eco_$$mode.log | grep -v '^--' | tee -a $(REPORTS)/5_4_eco.rpt; \
	    ! grep -E '$(UNMATCHED_CONSTRAINT)' $(LOGS)/5_4_eco_$$mode.log || exit 1; \
	done
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	mv $(RESULTS)/5_4_eco.odb $@

# final database, netlist, DEF and parasitics, then the GDS
$(eval $(call content_stamp,final,flow/config.mk flow/final_prepare.tcl))
final: $(FINAL_DEF)
$(FINAL_DEF): $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) do-finish
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(FINAL_DEF)
	$(ORFS) do-gds

# setup and hold of each mode at both corners on the final database and its parasitics
final-timing: $(FINAL_DEF)
	for mode in func shift capture; do for corner in slow fast; do \
	    libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
	    LIBS="$$libs $(MEMORY_VIEWS)" CLOCK_TREE_BUILT=1 ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef \
	    MODE_SDC=constraints/gqr_$$mode.sdc REPORT=$(REPORTS)/6_timing_$${mode}_$$corner.rpt \
	    $(PNR_RUN) flow/mode_timing.tcl > $(LOGS)/6_timing_$${mode}_$$corner.log || exit 1; \
	    head -3 $(REPORTS)/6_timing_$${mode}_$$corner.rpt | sed "s/^/$$mode $$corner /"; \
	done; done

# hand-off views of the final database: GDS, netlists, DEF, parasitics, abstract, timing models at SS, FF and
# TT (each in a session of its own), the constraints of every mode as resolved on the final database, and the
# chains as the final netlist has them. It only reads the final database and builds none of it.
HANDOFF ?= build/handoff
HANDOFF_FROM ?= $(RESULTS)
HANDOFF_LOGS ?= $(LOGS)
TYPICAL_LIBS := $(foreach flavour,$(FLAVOURS),$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*)))
VIEW_RUN = LIBS="$(1) $(MEMORY_VIEWS)" ODB_FILE=$(HANDOFF_FROM)/6_final.odb SPEF_FILE=$(HANDOFF_FROM)/6_final.spef \
    $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_LOGS)/handoff_$(2).log
.PHONY: handoff handoff-check chains-doc
handoff:
	@for file in $(addprefix $(HANDOFF_FROM)/6_final.,odb gds v def spef) $(MEMORY_VIEWS) $(CHAINS); do \
	    [ -s $$file ] || { echo "handoff: $$file is missing; build the final layout first"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/model_sdc/constraints $(HANDOFF_LOGS)
	for file in constraints/*.sdc; do grep -v '^set_driving_cell' $$file > $(HANDOFF)/model_sdc/$$file; done
	ODB_FILE=$(HANDOFF_FROM)/6_final.odb OUT=$(HANDOFF)/gqr_top.lef $(PNR_RUN) flow/handoff_lef.tcl \
	    > $(HANDOFF_LOGS)/handoff_lef.log
	for mode in func shift capture; do \
	    VIEW=sdc MODE=$$mode SDC_ROOT=. OUT=$(HANDOFF)/gqr_top_$$mode.sdc $(call VIEW_RUN,$(SLOW_LIBS),sdc_$$mode) || exit 1; \
	done
	python3 scripts/handoff_check.py sdc $(HANDOFF)/gqr_top_func.sdc $(HANDOFF)/gqr_top_shift.sdc \
	    $(HANDOFF)/gqr_top_capture.sdc
	VIEW=lib MODE=func CORNER=ss SDC_ROOT=$(HANDOFF)/model_sdc OUT=$(HANDOFF)/gqr_top_ss.lib \
	    $(call VIEW_RUN,$(SLOW_LIBS),lib_ss)
	VIEW=lib MODE=func CORNER=ff SDC_ROOT=$(HANDOFF)/model_sdc OUT=$(HANDOFF)/gqr_top_ff.lib \
	    $(call VIEW_RUN,$(FAST_LIBS),lib_ff)
	VIEW=lib MODE=func CORNER=tt SDC_ROOT=$(HANDOFF)/model_sdc OUT=$(HANDOFF)/gqr_top_tt.lib \
	    $(call VIEW_RUN,$(TYPICAL_LIBS),lib_tt)
	rm -r $(HANDOFF)/model_sdc
	VIEW=netlist OUT=$(HANDOFF)/gqr_top_physical.v $(call VIEW_RUN,$(SLOW_LIBS),netlist)
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/gqr_top.gds
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF)/gqr_top.v
	cp $(HANDOFF_FROM)/6_final.def $(HANDOFF)/gqr_top.def
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/gqr_top.spef
	python3 scripts/scan_chains.py --netlist $(HANDOFF)/gqr_top.v --lef $(CELL_LEFS) $(MEMORY_LEFS) \
	    --stitched $(CHAINS) --json $(HANDOFF)/gqr_top_scan_chains.json --table $(HANDOFF)/gqr_top_scan_chains.csv
	python3 scripts/handoff_check.py notes --views $(HANDOFF)

# checks on the hand-off: each view read by the router and the timer, the timing models' port budgets against
# the final database, and the scan shift through every chain as the hand-off's description gives it
HANDOFF_CHECK_WORK ?= build/handoff_check
handoff-check:
	python3 scripts/handoff_check.py views --views $(HANDOFF) --work $(HANDOFF_CHECK_WORK) \
	    --odb $(HANDOFF_FROM)/6_final.odb --router '$(PNR_RUN)' --tech-lef $(TECH_LEF) \
	    --cell-lefs $(CELL_LEFS) $(MEMORY_LEFS) --memory-views $(MEMORY_VIEWS) \
	    --ss-libs $(SLOW_LIBS) --ff-libs $(FAST_LIBS) --tt-libs $(TYPICAL_LIBS)
	python3 scripts/scan_shift_check.py --netlist $(HANDOFF)/gqr_top.v --chains $(HANDOFF)/gqr_top_scan_chains.json \
	    --lef $(CELL_LEFS) $(MEMORY_LEFS) --cells $(KIT_CELLS) --models $(MEMORY_MODELS) \
	    --work $(HANDOFF_CHECK_WORK)/scan --simulator '$(call SIM_CHECK,scan_shift_tb)'

# the test controller section of the integration notes, from the hand-off's netlist
chains-doc:
	mkdir -p $(HANDOFF_CHECK_WORK)
	python3 scripts/scan_chains.py --netlist $(HANDOFF)/gqr_top.v --lef $(CELL_LEFS) $(MEMORY_LEFS) \
	    --json $(HANDOFF_CHECK_WORK)/chains_doc.json --table $(HANDOFF_CHECK_WORK)/chains_doc.csv \
	    --rst $(HANDOFF_CHECK_WORK)/test_controller.rst --document doc/integration.rst

# the plan against the final layout (unit places, pin distances, bus lengths, worst paths and congestion), and the
# spare cells by region; the run record "Release 2.0" and the integration notes take their tables from these
FLOORPLAN_REPORT_WORK ?= build/floorplan/report
.PHONY: floorplan-report spare-cells
floorplan-report: $(FINAL_DEF)
	python3 scripts/floorplan_report.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) \
	    --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --libs $(SLOW_LIBS) $(MEMORY_VIEWS) \
	    --congestion $(REPORTS)/congestion.rpt --route-log $(LOGS)/5_1_grt.log --router '$(PNR_RUN)' \
	    --threads $(THREADS) --work $(FLOORPLAN_REPORT_WORK) --rst $(FLOORPLAN_REPORT_WORK)/report.rst

# the bump sites' rails and feed points, for the integration notes
.PHONY: bump-table
bump-table: $(RESULTS)/2_floorplan.odb
	mkdir -p build/floorplan
	python3 scripts/bump_sources.py $(RESULTS)/2_floorplan.def --supply 0.63 --vsrc-dir build/floorplan/sources \
	    --toml build/floorplan/power.toml --rst build/floorplan/bumps.rst
	cmp build/floorplan/power.toml signoff/gqr_power.toml

# the current that each bump site feeds in both workloads, from the whole sign-off runs' static IR solutions; it
# fails when the sites' sum is more than 2% from the rail current of the run's power
.PHONY: bump-currents
bump-currents:
	mkdir -p build/floorplan
	python3 scripts/bump_currents.py $(TARGETS_IR_RUNS) --rst build/floorplan/bump_currents.rst

spare-cells: $(FINAL_DEF)
	mkdir -p build/floorplan
	python3 scripts/spare_cells.py --def $(FINAL_DEF) --odb $(RESULTS)/6_final.odb --router '$(PNR_RUN)' \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) --rst build/floorplan/spare_cells.rst

# setup paths of the functional mode by class (run record "Release 3.0"): on the placed design with ideal clocks and
# estimated wires (CLASS_STAGE=3_place), or on the final database with its parasitics
CLASS_STAGE ?= 6_final
CLASS_FROM ?= $(RESULTS)
CLASS_WORK ?= build/path_classes/$(CLASS_STAGE)
.PHONY: path-classes
path-classes:
	python3 scripts/path_classes.py --odb $(CLASS_FROM)/$(CLASS_STAGE).odb --def $(CLASS_FROM)/$(CLASS_STAGE).def \
	    $(if $(filter 3_place,$(CLASS_STAGE)),--tree-built 0,--tree-built 1 --spef $(CLASS_FROM)/6_final.spef) \
	    --libs $(SLOW_LIBS) $(MEMORY_VIEWS) --router '$(PNR_RUN)' --threads $(THREADS) --work $(CLASS_WORK) \
	    --label '$(CLASS_STAGE) of $(CLASS_FROM)' | tee $(CLASS_WORK).tsv

# SLVT instances by kind and hold buffers by the pin that they end at (run record "Release 2.0")
.PHONY: cell-mix
cell-mix: $(FINAL_DEF)
	python3 scripts/cell_mix.py --def $(FINAL_DEF) --lef $(CELL_LEFS)

# clock skew along the scan chains of one unit in shift at FF (run record "Release 2.0")
SKEW_PREFIX ?= u_ingress.g_key
.PHONY: chain-skew
chain-skew: $(FINAL_DEF)
	python3 scripts/chain_skew.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	    --libs $(FAST_LIBS) $(MEMORY_VIEWS) --mode shift --prefix '$(SKEW_PREFIX)' --router '$(PNR_RUN)' \
	    --threads $(THREADS) --work build/chain_skew

# checks on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk --chains $(CHAINS) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)

# equivalence of the placed netlist (or of the final one, EQUIV_STAGE=6_final) with the RTL, scan held off and scan
# outputs left out
EQUIV_STAGE ?= 3_place
equivalence: $(if $(filter 6_final,$(EQUIV_STAGE)),$(FINAL_DEF),$(PLACED_DEF))
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	ODB_FILE=$(RESULTS)/$(EQUIV_STAGE).odb NETLIST=$(EQUIV_DIR)/in/placed.v $(PNR_RUN) flow/write_netlist.tcl
	$(REF_RUN) --top $(RTL_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MEMORY_VIEWS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 $(EQUIV_JOB) --dir $(EQUIV_DIR) --top $(RTL_TOP) --netlist in/placed.v --reference in/ref.v \
	    --stages in/stages --findings in/ref.found --libs $(SLOW_LIBS) $(MEMORY_VIEWS) --threads $(THREADS) \
	    --wall $(EQUIV_WALL_S)
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml

final-equivalence: $(FINAL_DEF)
	$(MAKE) equivalence EQUIV_STAGE=6_final

# the floorplan check seen to fail on a copy of the placed design with a unit's cells and a memory moved
check-floorplan-fault: $(PLACED_DEF)
	python3 tests/floorplan/misplaced.py --def $(PLACED_DEF) --config flow/config.mk --chains $(CHAINS) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) --work build/floorplan/misplaced

ci-flow:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) equivalence
	$(MAKE) early

# scan shift through every chain, on the final netlist (the placed one with SCAN_STAGE=3_place)
.PHONY: scan-sim
DFT_WORK := build/dft
KIT_CELLS := $(PLATFORM_DIR)/verilog/stdcell
MEMORY_MODELS := $(MEMORIES:%=rtl/macros/%.sv)
SCAN_STAGE ?= 6_final

scan-sim: $(RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(DFT_WORK)
	ODB_FILE=$< NETLIST=$(DFT_WORK)/$(SCAN_STAGE).v $(PNR_RUN) flow/write_netlist.tcl
	python3 scripts/scan_shift_check.py --netlist $(DFT_WORK)/$(SCAN_STAGE).v --chains $(CHAINS) --cells $(KIT_CELLS) \
	    --models $(MEMORY_MODELS) --work $(DFT_WORK)/scan_$(SCAN_STAGE) --simulator '$(call SIM_CHECK,scan_shift_tb)'

# no unknown control output after reset, on the RTL and the synthesized netlist
.PHONY: xcheck
xcheck: $(SYNTH_DIR)/gqr_top.v
	python3 scripts/xcheck.py --rtl $(RTL_FILES) --netlist $(SYNTH_DIR)/gqr_top.v --cells $(KIT_CELLS) \
	    --models $(MEMORY_MODELS) --work $(DFT_WORK)/xcheck --simulator '$(call SIM_CHECK,xcheck_tb)'

# order models, outside CI
include model/murphi/Makefile.inc

# the test command: the sign-off command on lock, design, bench, mutants and coverage, the same at a whole clock ratio,
# the reference model and the specification's tables; CI adds the four-state reset check and the flow through placement with its checks
PYTHON ?= python3
.PHONY: test ci picture
test:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage
	$(MAKE) function-whole-ratio
	$(PYTHON) -m pytest -q model
	python3 tests/floorplan/spec_tables.py

# the bench, coverage and mutants with reg_clk at five periods of clk, standing in while the bench's errors run is
# open at the silicon's ratio of 5.5 (tb/pending)
.PHONY: function-whole-ratio
function-whole-ratio:
	python3 scripts/whole_ratio_design.py $(DESIGN) --out build/whole_ratio/design.json
	signoff run signoff/gqr_whole_ratio.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/whole_ratio

ci: test
	$(MAKE) xcheck
	$(MAKE) ci-flow

# the layout picture of the README, from the final design
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)
picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen LEFS='$(PICTURE_LEFS)' DEF_FILE=$(FINAL_DEF) PICTURE=runs/layout.png \
	    SOURCE="final layout $(notdir $(FINAL_DEF)) of main at $$(git log -1 --format=%h)" \
	    klayout -z -nc -rx -r scripts/layout_picture.py > $(LOGS)/picture.log

# the project's own targets on the routed database, for what the sign-off command does not measure
TARGETS_WORK := build/targets
TARGETS_ODB ?= $(RESULTS)/6_final.odb
TARGETS_DEF ?= $(RESULTS)/6_final.def
TARGETS_SPEF ?= slow=$(RESULTS)/6_final.spef fast=$(RESULTS)/6_final.spef
TARGETS_IR_RUNS ?= func=build/signoff/gqr shift=build/signoff/gqr_shift
TARGETS_ARGS = --odb $(TARGETS_ODB) --def $(TARGETS_DEF) --spef $(TARGETS_SPEF) --chains $(CHAINS) \
    --power signoff/gqr_power.toml --slow-libs $(SLOW_LIBS) $(MEMORY_VIEWS) --fast-libs $(FAST_LIBS) $(MEMORY_VIEWS) \
    --router '$(PNR_RUN)' --work $(TARGETS_WORK) --threads $(THREADS)

.PHONY: targets targets-self-test ir-maps
targets:
	python3 scripts/targets.py $(TARGETS_ARGS) --ir-run $(TARGETS_IR_RUNS) --out $(TARGETS_WORK)/targets.tsv

targets-self-test:
	python3 scripts/targets.py $(TARGETS_ARGS) --out $(TARGETS_WORK)/self_test.tsv --self-test

# the surviving memory-test mutant proved equal to the RTL, and the same proof failing on the memory test alone
.PHONY: mutant-proof
mutant-proof:
	tests/equivalence/mbist_read_reset.sh
	! WORK=build/equivalence/mbist_alone tests/equivalence/mbist_read_reset.sh --alone
	grep -q "NOT EQUIVALENT" build/equivalence/mbist_alone/dprove.log

# IR maps of both workloads for the hand-off
ir-maps:
	for run in $(TARGETS_IR_RUNS); do \
	    python3 scripts/ir_map.py $${run#*=} --workload $${run%%=*} --def $(TARGETS_DEF) --out-dir runs || exit 1; \
	done

# sign-off: the whole flow, the whole sign-off run with the functional workload and again with the shift workload,
# and the project's own checks; outside CI
# The two whole runs go one after the other and nothing heavy runs beside them (each holds about 30 GB at its
# peak). Both record their figures (--record writes runs/signoff.csv): the functional workload's record stays as
# runs/signoff.csv and the shift workload's becomes runs/signoff_shift.csv. The chain shift, the reset check, the
# floorplan check, the proof of the final netlist and the spare cells' table run after them; the target script, the
# IR maps and the hand-off views need both runs' results.
.PHONY: signoff
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record -v || status=1; \
	cp runs/signoff.csv build/signoff/gqr/signoff.csv; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D workload=shift --record --out build/signoff/gqr_shift -v || status=1; \
	mv runs/signoff.csv runs/signoff_shift.csv; cp build/signoff/gqr/signoff.csv runs/signoff.csv; \
	for check in scan-sim xcheck check-floorplan final-equivalence spare-cells targets ir-maps bump-currents handoff handoff-check; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# review cases of release 3.0: the register port's resets and clock ratio, a core reset just after a register write,
# the testbench's log sweep at several clock ratios, and the shift groups of the final netlist; review-port-timing
# tabulates each port group's worst slack in the functional mode on an existing final database
REVIEW_WORK ?= build/review
.PHONY: review review-port-timing
review:
	SIMULATOR='$(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) -nospecify' KIT_CELLS=$(KIT_CELLS) \
	    WORK=$(REVIEW_WORK) NETLIST=$(RESULTS)/6_final.v CHAINS=$(CHAINS) tests/review/run.sh

review-port-timing:
	@for file in $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef; do \
	    [ -s $$file ] || { echo "review-port-timing: $$file is missing; build the final layout first"; exit 1; }; \
	done
	mkdir -p $(REVIEW_WORK)
	for corner in slow fast; do \
	    libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
	    LIBS="$$libs $(MEMORY_VIEWS)" ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef \
	    REPORT=$(REVIEW_WORK)/port_timing_$$corner.tsv $(PNR_RUN) -threads $(THREADS) tests/review/port_timing.tcl \
	    > $(REVIEW_WORK)/port_timing_$$corner.log || exit 1; \
	    column -t -s "$$(printf '\t')" $(REVIEW_WORK)/port_timing_$$corner.tsv | sed "s/^/$$corner /"; \
	done
