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
