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

# equivalence of a netlist of the layout with release 2.1's RTL, scan held off and scan outputs left out; the
# hints come from release 2.0's synthesis, whose cells the netlist keeps
ECO_RTL_FILES = $(shell python3 scripts/design_files.py $(ECO)/design.json files)
ECO_EQUIV_DIR = $(realpath $(ECO))/$(1)
define eco_equivalence
	rm -rf $(call ECO_EQUIV_DIR,$(1)) && mkdir -p $(call ECO_EQUIV_DIR,$(1))/in
	ODB_FILE=$(2) NETLIST=$(call ECO_EQUIV_DIR,$(1))/in/layout.v $(PNR_RUN) flow/write_netlist.tcl
	$(3)
	$(REF_RUN) --top $(RTL_TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MEMORY_VIEWS)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $(call ECO_EQUIV_DIR,$(1))/in/ref.found -o $(call ECO_EQUIV_DIR,$(1))/in/ref.v $(ECO_RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(call ECO_EQUIV_DIR,$(1))/in/stages
	python3 $(EQUIV_JOB) --dir $(call ECO_EQUIV_DIR,$(1)) --top $(RTL_TOP) --netlist in/layout.v --reference in/ref.v \
	    --stages in/stages --findings in/ref.found --libs $(SLOW_LIBS) $(MEMORY_VIEWS) --threads $(THREADS) \
	    --wall $(EQUIV_WALL_S)
endef

# the connection table on release 2.0's final netlist, before any layout change
.PHONY: eco-plan-equivalence
eco-plan-equivalence: $(FINAL_DEF) $(ECO)/design.json
	$(call eco_equivalence,plan_equivalence,$(RESULTS)/6_final.odb,python3 scripts/apply_connections.py \
	    $(call ECO_EQUIV_DIR,plan_equivalence)/in/layout.v eco/secure_connections.tsv --out $(call ECO_EQUIV_DIR,plan_equivalence)/in/layout.v)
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
