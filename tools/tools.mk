# synthesis
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# reference for the equivalence check, from the same reader as synthesis
REF_RUN = $(SYNTH_EXE) ref --threads $(THREADS)

# place and route: the router takes OpenROAD's commands and runs the flow's stages as OPENROAD_EXE
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -no_splash -exit
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

# A constraint whose objects are not found shows as one of OpenSTA's warnings in the step's log.
UNMATCHED_CONSTRAINT = \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# simulation
SIM_EXE := poppy
SIM_RUN = $(SIM_EXE) sim

# equivalence
EQUIV_EXE := eqcheck
EQUIV_JOB := tools/eqcheck_job.py
EQUIV_WALL_S ?= 3600
EQUIV_RUN = $(EQUIV_EXE) --config

# The project's own four-state checks, cells without timing: $(call SIM_CHECK,TOP) is followed by a file
# list and plusargs.
SIM_CHECK = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) -nospecify --seed 1 --top $(1) -f

# ECO on the routed database, with the router's own mending and repair of routed timing
ECO_SCRIPT := tools/eco.tcl

# Warning classes of a build's synthesis log and the router's stage logs against those of release 1.0
# (log_excerpts.rst); a class that the baseline lacks, a missing or empty log, or a warning line without a
# class fails. LOG_BUILD names another build.
LOG_BUILD ?= build
LOG_SYNTH ?= $(LOG_BUILD)/synth/synth.log
LOG_FLOW ?= $(LOG_BUILD)/flow/logs/asap7/gqr/base
LOG_STAGES ?= 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io \
    3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 5_4_eco_func \
    5_4_eco_shift 5_4_eco_capture 6_1_fill 6_1_merge 6_report
.PHONY: log-classes
log-classes:
	status=0; \
	python3 tools/log_classes.py --baseline tools/log_classes_synth.txt $(LOG_SYNTH) || status=1; \
	python3 tools/log_classes.py --per-log --baseline tools/log_classes_router.txt \
	    $(LOG_STAGES:%=$(LOG_FLOW)/%.log) || status=1; \
	exit $$status
