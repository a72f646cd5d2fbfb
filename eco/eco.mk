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
