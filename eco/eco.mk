# Release 1.1: release 1.0's routed database with the unexpected fill response change, made as an ECO.
# The patches apply to a copy of the RTL, the testbench and the design description; release 1.0's own
# sources and flow stay as they are.
ECO ?= build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src
eco-src: $(ECO)/design.json
$(ECO)/design.json: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv rtl/macros/*.sv tb/*) scripts/relocate_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/relocate_design.py $(ECO_SRC)/design.json $(ECO_SRC) --out $@

# synthesis of the patched RTL, with release 1.0's script and constraints; the netlist that equivalence compares
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/gqr/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/gqr/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/gqr/base
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_RTL_FILES = $(shell python3 scripts/design_files.py $(ECO)/design.json files)

# The patched copy is made from release 1.0's sources and the patches, so those are what the stamp hashes.
$(eval $(call content_stamp,eco_synth,$(ECO_PATCHES) design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(MEMORY_VIEWS),$(FLAVOURS) $(BARRED_CELLS),$(MEMORY_VIEWS)))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/gqr_top.v
$(ECO_SYNTH)/gqr_top.v: $(STAMPS)/eco_synth.sha $(ECO)/design.json
	mkdir -p $(ECO_SYNTH)
	SYNTH_OUT=$(ECO_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP='$(RTL_TOP)' SYNTH_FILES='$(ECO_RTL_FILES)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MEMORY_VIEWS)' \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS='$(CELL_LEFS) $(MEMORY_LEFS)' SYNTH_DONT_USE='$(BARRED_CELLS)' \
	SYNTH_SDC=$(firstword $(SYNTH_SDC)) $(SYNTH_RUN) 2>&1 | tee $(ECO_SYNTH)/synth.log

# the cones of the changed registers, taken from the patched netlist as edits of the routed database
$(ECO)/edits.tcl: $(ECO_SYNTH)/gqr_top.v $(SYNTH_DIR)/gqr_top.v eco/cones.py eco/cones.txt
	python3 eco/cones.py --netlist $(ECO_SYNTH)/gqr_top.v --old-registers $(SYNTH_DIR)/registers.tsv \
	    --roots eco/cones.txt --lef $(CELL_LEFS) $(MEMORY_LEFS) --out $(ECO)/cones.json --tcl $@

# The ECO: the edits on release 1.0's final database, then one pass for each mode at both corners. Start cells
# are locked and kept as they are; the router places the new cells, routes the nets that changed and repairs
# what they cost.
# New paths are repaired to the margin that release 1.0 has at the slow corner (+35.3 ps in its sign-off), so
# that the ECO costs the block none of it.
ECO_SETUP_MARGIN := 40
ECO_PASS = SETUP_MARGIN=$(ECO_SETUP_MARGIN) SLOW_LIBS='$(SLOW_LIBS) $(MEMORY_VIEWS)' FAST_LIBS='$(FAST_LIBS) $(MEMORY_VIEWS)' FILLERS='$(FILLERS)' \
    DONT_USE='$(BARRED_CELLS)' THREADS=$(THREADS) START_CELLS=$(ECO_RESULTS)/start_cells.txt START_NETS=$(ECO_RESULTS)/start_nets.txt \
    TOUCHED_NETS=$(ECO_RESULTS)/touched_nets.txt $(PNR_RUN) $(ECO_SCRIPT_STRAY)
$(eval $(call content_stamp,eco_layout,$(ECO)/edits.tcl eco/stray_response.tcl $(ECO_SCRIPT_STRAY) flow/final_prepare.tcl $(MODE_SDC),$(ECO_MODES),$(ECO)/edits.tcl))
.PHONY: eco-layout eco-final eco-gds
eco-layout: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(FINAL_DEF) $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	rm -f $(ECO_REPORTS)/5_4_eco.rpt
	MODE=func EDITS=$(ECO)/edits.tcl ODB_IN=$(RESULTS)/6_final.odb ODB_OUT=$(ECO_RESULTS)/5_4_eco.odb \
	    REMOVED_CELLS=$(ECO_RESULTS)/removed_cells.txt \
	    $(ECO_PASS) > $(ECO_LOGS)/5_4_eco_edits.log
	grep -E -A3 '^(before|after):' $(ECO_LOGS)/5_4_eco_edits.log | grep -v '^--' | tee -a $(ECO_REPORTS)/5_4_eco.rpt
	for mode in $(filter-out func,$(ECO_MODES)); do \
	    MODE=$$mode ODB_IN=$(ECO_RESULTS)/5_4_eco.odb ODB_OUT=$(ECO_RESULTS)/5_4_eco.odb \
	    $(ECO_PASS) > $(ECO_LOGS)/5_4_eco_$$mode.log || exit 1; \
	    grep -E -A3 '^(before|after):' $(ECO_LOGS)/5_4_eco_$$mode.log | grep -v '^--' | tee -a $(ECO_REPORTS)/5_4_eco.rpt; \
	    ! grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO_LOGS)/5_4_eco_$$mode.log || exit 1; \
	done
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mv $(ECO_RESULTS)/5_4_eco.odb $@

# final database, netlist, DEF and parasitics, then the GDS, by the flow's own finishing steps
ORFS_ECO = $(subst WORK_HOME=$(CURDIR)/$(FLOW_WORK),WORK_HOME=$(CURDIR)/$(ECO_FLOW),$(ORFS))
eco-final: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish
eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

# Equivalence of the ECO's final netlist with the patched RTL as synthesized, register by register, with scan held
# off, the scan outputs left out of both and the lockup latches taken out of the final netlist's copy. The patched
# netlist is the one that the sign-off command's equiv check compares with, and its rtl check compares the final
# netlist with the patched RTL.
ECO_EQUIV_DIR = $(realpath $(ECO))/equivalence
.PHONY: eco-equivalence
eco-equivalence: $(ECO_RESULTS)/6_final.def
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_EQUIV_DIR)/in/final.v $(PNR_RUN) flow/write_netlist.tcl
	cp $(ECO_SYNTH)/gqr_top.v $(ECO_EQUIV_DIR)/in/patched.v
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV_DIR)/in/stages
	python3 $(EQUIV_JOB) --dir $(ECO_EQUIV_DIR) --top $(RTL_TOP) --netlist in/final.v --reference in/patched.v \
	    --netlist-reference --tie-latches scan_lockup_ --stages in/stages --libs $(SLOW_LIBS) $(MEMORY_VIEWS) \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S)
	cd $(ECO_EQUIV_DIR) && $(EQUIV_RUN) job.yaml

# The same proof must fail on a final netlist whose held-response gate is an AND in place of the OR.
.PHONY: eco-equivalence-fault
eco-equivalence-fault: $(ECO_RESULTS)/6_final.def
	rm -rf $(ECO_EQUIV_DIR)_fault && mkdir -p $(ECO_EQUIV_DIR)_fault/in
	ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_EQUIV_DIR)_fault/in/final.v $(PNR_RUN) flow/write_netlist.tcl
	sed -i 's/^ OR2x2_ASAP7_75t_R \\u_miss_tracker.u_fetch_slots.eco_response_held / AND2x2_ASAP7_75t_R \\u_miss_tracker.u_fetch_slots.eco_response_held /' \
	    $(ECO_EQUIV_DIR)_fault/in/final.v
	grep -q '^ AND2x2_ASAP7_75t_R .u_miss_tracker.u_fetch_slots.eco_response_held ' $(ECO_EQUIV_DIR)_fault/in/final.v
	cp $(ECO_SYNTH)/gqr_top.v $(ECO_EQUIV_DIR)_fault/in/patched.v
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV_DIR)_fault/in/stages
	python3 $(EQUIV_JOB) --dir $(ECO_EQUIV_DIR)_fault --top $(RTL_TOP) --netlist in/final.v --reference in/patched.v \
	    --netlist-reference --tie-latches scan_lockup_ --stages in/stages --libs $(SLOW_LIBS) $(MEMORY_VIEWS) \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S)
	cd $(ECO_EQUIV_DIR)_fault && { $(EQUIV_RUN) job.yaml; test $$? -eq 1; }

# the chains as the ECO's final netlist has them, for the shift simulation, the hand-off and the integration notes
ECO_CHAINS := $(ECO)/scan_chains.json
$(ECO_CHAINS): $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO)/dft
	ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO)/dft/6_final.v $(PNR_RUN) flow/write_netlist.tcl
	python3 scripts/scan_chains.py --netlist $(ECO)/dft/6_final.v --lef $(CELL_LEFS) $(MEMORY_LEFS) --json $@ \
	    --table $(ECO)/scan_chains.csv

# release 1.0's own checks, pointed at the ECO's layout, chains and sign-off runs
ECO_VARS = RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) REPORTS=$(ECO_REPORTS) CHAINS=$(ECO_CHAINS) DFT_WORK=$(ECO)/dft \
    DESIGN=$(ECO)/design.json SYNTH_DIR=$(ECO_SYNTH) HANDOFF=$(ECO)/handoff HANDOFF_FROM=$(ECO_RESULTS) \
    HANDOFF_LOGS=$(ECO_LOGS) HANDOFF_CHECK_WORK=$(ECO)/handoff_check TARGETS_WORK=$(ECO)/targets \
    TARGETS_IR_RUNS='func=build/signoff/gqr_eco shift=build/signoff/gqr_eco_shift' SIGNOFF_CONFIG=signoff/gqr_eco.toml
.PHONY: eco-scan-sim eco-xcheck eco-targets eco-handoff eco-handoff-check eco-chains-doc
eco-scan-sim: $(ECO_CHAINS)
	$(MAKE) scan-sim $(ECO_VARS)
eco-xcheck: $(ECO_CHAINS)
	$(MAKE) xcheck $(ECO_VARS)
eco-targets: $(ECO_CHAINS)
	$(MAKE) targets $(ECO_VARS)
eco-handoff: $(ECO_CHAINS) $(ECO_RESULTS)/6_final.gds
	$(MAKE) handoff $(ECO_VARS)
eco-handoff-check:
	$(MAKE) handoff-check $(ECO_VARS)
eco-chains-doc:
	$(MAKE) chains-doc $(ECO_VARS)

# Sign-off of release 1.1: release 1.0's flow to its final database, the ECO, then the whole sign-off run of the
# ECO's configuration with the functional workload and again with the shift workload, each recorded, and the
# project's own checks on the ECO's layout. runs/signoff.csv keeps the functional run's record, and the shift
# run's goes beside its report.
.PHONY: signoff-eco
signoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO_CHAINS)
	status=0; \
	{ $(MAKE) eco-scan-sim && $(MAKE) eco-xcheck; } > $(ECO)/signoff_side.log 2>&1 & side=$$!; \
	signoff run signoff/gqr_eco.toml -j $(THREADS) --record --out build/signoff/gqr_eco -v || status=1; \
	cp runs/signoff.csv build/signoff/gqr_eco/signoff.csv; \
	signoff run signoff/gqr_eco.toml -j $(THREADS) -D workload=shift --record --out build/signoff/gqr_eco_shift -v \
	    || status=1; \
	mv runs/signoff.csv build/signoff/gqr_eco_shift/signoff.csv; cp build/signoff/gqr_eco/signoff.csv runs/signoff.csv; \
	wait $$side || { status=1; tail -20 $(ECO)/signoff_side.log; }; \
	for check in eco-targets eco-handoff eco-handoff-check; do $(MAKE) $$check || status=1; done; \
	exit $$status

# the test command's part for release 1.1: the sign-off command on lock, design, bench, mutants and coverage of
# the patched sources
.PHONY: eco-test
eco-test: $(ECO)/design.json
	signoff run signoff/gqr_eco.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/gqr_eco_test
