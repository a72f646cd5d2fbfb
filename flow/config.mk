FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = gqr_top
export DESIGN_NICKNAME = gqr
export PLATFORM = asap7

# netlist and constraints
# The netlist comes from the project's synthesis. Layout times functional and shift clocks together.
export SDC_FILE = $(PROJECT_DIR)/constraints/gqr_flow.sdc
export ASAP7_USE_VT = LVT RVT SLVT

# corners: slow and fast, with the memories' run-time views in both
MEMORIES = fakeram7_64x28 fakeram_256x128 fakeram7_128x64 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64
MEMORY_VIEWS = $(foreach memory,$(MEMORIES),$(PROJECT_DIR)/build/views/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_VIEWS)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)

# floorplan
# Core 227.124 x 172.26 um (4206 sites, 638 rows), 2.16 um from the die's edge on every side: the netlist's
# cells with scan flops and the 11% that the clock tree and repair added in the first routed run, taps and
# memories at 56%.
export DIE_AREA = 0 0 231.444 176.580
export CORE_AREA = 2.16 2.16 229.284 174.420
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export GQR_FLOW_DIR = $(FLOW_DIR)
export GQR_PLAN = $(FLOW_DIR)/floorplan_plan.json
export GQR_PLAN_SCRIPT = $(PROJECT_DIR)/scripts/floorplan_plan.py
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_finish.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/regions_release.tcl

# spare cells: a share of each region's cell area
export GQR_SPARE_AREA_PCT = 0.4
# register changes reach these regions first, and one cluster each was nearly used up by one fix
export GQR_SPARE_TWO_CLUSTERS = reg_core axi_writer
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl
export TNS_END_PERCENT = 100

# placement checks: drop at the slow corner's supply, 1.65 mW in every memory (1.1 GHz), against 2.4% of the supply
export GQR_SUPPLY_V = $(WC_VOLTAGE)
export GQR_MEMORY_POWER_W = 1.65e-3
export GQR_IR_LIMIT_PCT = 2.4
export GQR_SOURCES_DIR = $(PROJECT_DIR)/build/flow/sources

# repair
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 60

# clock tree
# Multiplexers to the centre and memory clock pins ahead of their registers before the tree; the flow's
# constraints read again once it stands, then setup and hold repaired at both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
include $(PROJECT_DIR)/tools/flow.mk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export GQR_FLOW_SDC = $(PROJECT_DIR)/constraints/gqr_flow.sdc
export GQR_MEMORY_CLOCK_LEAD = 60

# routing: signals on M2 to M7 (set above), antennas repaired after global and detailed routing
export SKIP_REPORT_METRICS = 1

# finishing
# The memories have no layout of their own, so the merge takes their abstracts as empty cells.
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
