# Release 2.1: release 2.0's routed database with the SECURE change, made in the metal layers on spare cells.
# The patches apply to a copy of the RTL, the testbench and the design description; release 2.0's own sources
# and flow stay as they are, so that make rebuilds its database.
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

# synthesis of the patched RTL with release 2.0's script and constraints: the netlist that the sign-off command's
# equivalence check compares the ECO's layout with
ECO_SYNTH := $(ECO)/synth
$(eval $(call content_stamp,eco_synth,$(ECO_PATCHES) design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(SYNTH_SDC) $(MEMORY_VIEWS),$(FLAVOURS) $(BARRED_CELLS),$(MEMORY_VIEWS)))
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/gqr_top.v
$(ECO_SYNTH)/gqr_top.v: $(STAMPS)/eco_synth.sha $(ECO)/design.json
	mkdir -p $(ECO_SYNTH)
	SYNTH_OUT=$(ECO_SYNTH) SYNTH_THREADS=$(THREADS) SYNTH_TOP='$(RTL_TOP)' SYNTH_FILES='$(ECO_RTL_FILES)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MEMORY_VIEWS)' \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS='$(CELL_LEFS) $(MEMORY_LEFS)' SYNTH_DONT_USE='$(BARRED_CELLS)' \
	SYNTH_SDC=$(firstword $(SYNTH_SDC)) $(SYNTH_RUN) 2>&1 | tee $(ECO_SYNTH)/synth.log

# The project's proof of a netlist of the ECO's layout against release 2.1's RTL, in two steps that each pass only
# with exit 0. The patched RTL's synthesized netlist is proved equal to the RTL, with its synthesis stages as
# hints. The layout's netlist is then proved equal to that netlist register by register, in a copy in which the two
# spare flops that hold SECURE and its copy carry those registers' names (eco/secure_registers.tsv), and the lockup
# latches and the unused spare flops, which feed only scan inputs, are taken out.
ECO_RTL_FILES = $(shell python3 scripts/design_files.py $(ECO)/design.json files)
ECO_EQUIV_DIR = $(realpath $(ECO))/$(1)
.PHONY: eco-synth-equivalence eco-plan-equivalence
eco-synth-equivalence: $(ECO_SYNTH)/gqr_top.v $(ECO)/design.json
	rm -rf $(call ECO_EQUIV_DIR,synth_equivalence) && mkdir -p $(call ECO_EQUIV_DIR,synth_equivalence)/in
	cp $(ECO_SYNTH)/gqr_top.v $(call ECO_EQUIV_DIR,synth_equivalence)/in/synth.v
	$(REF_RUN) --top $(RTL_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MEMORY_VIEWS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $(call ECO_EQUIV_DIR,synth_equivalence)/in/ref.found \
	    -o $(call ECO_EQUIV_DIR,synth_equivalence)/in/ref.v $(ECO_RTL_FILES)
	cp -r $(ECO_SYNTH)/stages $(call ECO_EQUIV_DIR,synth_equivalence)/in/stages
	python3 $(EQUIV_JOB) --dir $(call ECO_EQUIV_DIR,synth_equivalence) --top $(RTL_TOP) --netlist in/synth.v \
	    --reference in/ref.v --stages in/stages --findings in/ref.found --libs $(SLOW_LIBS) $(MEMORY_VIEWS) \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S)
	cd $(call ECO_EQUIV_DIR,synth_equivalence) && $(EQUIV_RUN) job.yaml

# $(1) the folder, $(2) the database, $(3) a command that edits in/layout.v
define eco_layout_equivalence
	rm -rf $(call ECO_EQUIV_DIR,$(1)) && mkdir -p $(call ECO_EQUIV_DIR,$(1))/in
	ODB_FILE=$(2) NETLIST=$(call ECO_EQUIV_DIR,$(1))/in/layout.v $(PNR_RUN) flow/write_netlist.tcl
	$(3)
	cp $(ECO_SYNTH)/gqr_top.v $(call ECO_EQUIV_DIR,$(1))/in/synth.v
	cp -r $(ECO_SYNTH)/stages $(call ECO_EQUIV_DIR,$(1))/in/stages
	python3 $(EQUIV_JOB) --dir $(call ECO_EQUIV_DIR,$(1)) --top $(RTL_TOP) --netlist in/layout.v --reference in/synth.v \
	    --netlist-reference --rename eco/secure_registers.tsv --tie-latches scan_lockup --tie-spare-flops spare_ \
	    --stages in/stages --libs $(SLOW_LIBS) $(MEMORY_VIEWS) --threads $(THREADS) --wall $(EQUIV_WALL_S)
endef

# the connection table on release 2.0's final netlist, before any layout change
eco-plan-equivalence: $(FINAL_DEF) eco-synth-equivalence
	$(call eco_layout_equivalence,plan_equivalence,$(RESULTS)/6_final.odb,python3 scripts/apply_connections.py \
	    $(call ECO_EQUIV_DIR,plan_equivalence)/in/layout.v $(ECO_CONNECTIONS) --out $(call ECO_EQUIV_DIR,plan_equivalence)/in/layout.v)
	cd $(call ECO_EQUIV_DIR,plan_equivalence) && $(EQUIV_RUN) job.yaml

# The ECO on release 2.0's final database: the spares take the connections of eco/secure_connections.tsv, the
# new nets are routed on M2 to M5, the nets that gain or lose a pin again where they lay, and nothing is placed,
# sized or repaired. Its database is the flow's 6_1_fill.odb of a build of its own, from which the flow's last
# step writes the final views.
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/gqr/base
ECO_LOGS := $(ECO_FLOW)/logs/asap7/gqr/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/gqr/base
ECO_CONNECTIONS := eco/secure_connections.tsv
ECO_LAYERS := M2-M5
$(eval $(call content_stamp,eco_layout,$(FINAL_DEF) $(ECO_CONNECTIONS) $(ECO_SCRIPT_SECURE) scripts/eco_nets.py $(MODE_SDC),$(ECO_LAYERS),$(FINAL_DEF)))
.PHONY: eco-layout eco-final eco-gds
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(FINAL_DEF) $(STAMPS)/eco_layout.sha
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	python3 scripts/eco_nets.py --table $(ECO_CONNECTIONS) --def $(FINAL_DEF) --routed --existing > $(ECO_RESULTS)/start_nets.tsv
	SLOW_LIBS='$(SLOW_LIBS) $(MEMORY_VIEWS)' FAST_LIBS='$(FAST_LIBS) $(MEMORY_VIEWS)' THREADS=$(THREADS) \
	    CONNECTIONS=$(ECO_CONNECTIONS) START_NETS=$(ECO_RESULTS)/start_nets.tsv ECO_LAYERS=$(ECO_LAYERS) ODB_IN=$(RESULTS)/6_final.odb ODB_OUT=$(ECO_RESULTS)/6_0_eco.odb \
	    $(PNR_RUN) $(ECO_SCRIPT_SECURE) > $(ECO_LOGS)/6_0_eco.log
	grep -E '^(eco|before|after):' -A2 $(ECO_LOGS)/6_0_eco.log | grep -v '^--' | tee $(ECO_REPORTS)/6_0_eco.rpt
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO_LOGS)/6_0_eco.log
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $(ECO_RESULTS)/6_0_eco.odb $@

# final database, netlist, DEF and parasitics, then the GDS, by the flow's own last steps
ORFS_ECO = $(subst WORK_HOME=$(CURDIR)/$(FLOW_WORK),WORK_HOME=$(abspath $(ECO_FLOW)),$(ORFS))
eco-final: $(ECO_RESULTS)/6_final.def
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report
eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

# the proof on the ECO's final netlist, and its second step seen to fail on a copy of that netlist with one
# connection changed (tests/cases/eco_fault_connection.tsv)
.PHONY: eco-equivalence eco-equivalence-fault
eco-equivalence: $(ECO_RESULTS)/6_final.def eco-synth-equivalence
	$(call eco_layout_equivalence,equivalence,$(ECO_RESULTS)/6_final.odb,true)
	cd $(call ECO_EQUIV_DIR,equivalence) && $(EQUIV_RUN) job.yaml

eco-equivalence-fault: $(ECO_RESULTS)/6_final.def $(ECO_SYNTH)/gqr_top.v
	$(call eco_layout_equivalence,equivalence_fault,$(ECO_RESULTS)/6_final.odb,python3 scripts/apply_connections.py \
	    $(call ECO_EQUIV_DIR,equivalence_fault)/in/layout.v tests/cases/eco_fault_connection.tsv \
	    --out $(call ECO_EQUIV_DIR,equivalence_fault)/in/layout.v)
	cd $(call ECO_EQUIV_DIR,equivalence_fault) && { $(EQUIV_RUN) job.yaml; status=$$?; }; \
	    if [ $$status -eq 1 ]; then echo "eco-equivalence-fault: the changed connection was found (exit 1)"; \
	    else echo "eco-equivalence-fault: the proof ended with exit $$status, not with a difference"; exit 1; fi

# the chains as the ECO's final netlist has them, for the shift simulation, the hand-off and the integration notes
ECO_CHAINS := $(ECO)/scan_chains.json
$(ECO_CHAINS): $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO)/dft
	ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO)/dft/6_final.v $(PNR_RUN) flow/write_netlist.tcl
	python3 scripts/scan_chains.py --netlist $(ECO)/dft/6_final.v --lef $(CELL_LEFS) $(MEMORY_LEFS) --json $@ \
	    --table $(ECO)/scan_chains.csv

# release 2.0's own checks, pointed at the ECO's layout, chains, synthesis and sign-off runs
ECO_VARS = RESULTS=$(ECO_RESULTS) LOGS=$(ECO_LOGS) REPORTS=$(ECO_REPORTS) CHAINS=$(ECO_CHAINS) DFT_WORK=$(ECO)/dft \
    DESIGN=$(ECO)/design.json SYNTH_DIR=$(ECO_SYNTH) HANDOFF=$(ECO)/handoff HANDOFF_FROM=$(ECO_RESULTS) \
    HANDOFF_LOGS=$(ECO_LOGS) HANDOFF_CHECK_WORK=$(ECO)/handoff_check TARGETS_WORK=$(ECO)/targets \
    TARGETS_IR_RUNS='func=build/signoff/gqr_eco shift=build/signoff/gqr_eco_shift' SIGNOFF_CONFIG=signoff/gqr_eco.toml
.PHONY: eco-scan-sim eco-xcheck eco-targets eco-ir-maps eco-handoff eco-handoff-check eco-chains-doc eco-picture
eco-scan-sim: $(ECO_CHAINS)
	$(MAKE) scan-sim $(ECO_VARS)
eco-xcheck: $(ECO_SYNTH)/gqr_top.v
	$(MAKE) xcheck $(ECO_VARS)
eco-targets: $(ECO_CHAINS)
	$(MAKE) targets $(ECO_VARS)
eco-ir-maps:
	$(MAKE) ir-maps $(ECO_VARS)
eco-handoff: $(ECO_CHAINS) $(ECO_RESULTS)/6_final.gds
	$(MAKE) handoff $(ECO_VARS)
eco-handoff-check:
	$(MAKE) handoff-check $(ECO_VARS)
eco-chains-doc:
	$(MAKE) chains-doc $(ECO_VARS)
eco-picture: $(ECO_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen LEFS='$(PICTURE_LEFS)' DEF_FILE=$< PICTURE=runs/layout.png \
	    SOURCE="final layout $(notdir $<) of release 2.1 at $$(git log -1 --format=%h)" \
	    klayout -z -nc -rx -r scripts/layout_picture.py > $(ECO_LOGS)/picture.log

# Sign-off of release 2.1: release 2.0's flow to its final database, the ECO and its GDS, then the whole sign-off
# run of the ECO's configuration with the functional workload and again with the shift workload, one after the
# other and each recorded, and the project's own checks and proof on the ECO's layout. runs/signoff.csv keeps the functional
# run's record and runs/signoff_shift.csv the shift run's.
.PHONY: signoff-eco
signoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO_CHAINS) $(ECO_SYNTH)/gqr_top.v
	status=0; \
	signoff run signoff/gqr_eco.toml -j $(THREADS) --record --out build/signoff/gqr_eco -v || status=1; \
	cp runs/signoff.csv build/signoff/gqr_eco/signoff.csv; \
	signoff run signoff/gqr_eco.toml -j $(THREADS) -D workload=shift --record --out build/signoff/gqr_eco_shift -v \
	    || status=1; \
	mv runs/signoff.csv runs/signoff_shift.csv; cp build/signoff/gqr_eco/signoff.csv runs/signoff.csv; \
	for check in eco-scan-sim eco-xcheck eco-equivalence eco-equivalence-fault eco-targets eco-ir-maps eco-handoff \
	    eco-handoff-check; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status

# the spare cells of the ECO's layout by region, those that the connection table uses and those left
.PHONY: eco-spare-cells
eco-spare-cells: $(ECO_RESULTS)/6_final.def
	python3 scripts/spare_cells.py --def $< --odb $(ECO_RESULTS)/6_final.odb --router '$(PNR_RUN)' \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) --used $(ECO_CONNECTIONS) --rst $(ECO)/spare_cells.rst
