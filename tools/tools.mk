# TOOL COMMANDS
# Every call of a vendor tool goes through these variables, so that the rest
# of the build names only the step. Variables for other make files:
#   SYNTH            synthesis on a Tcl script (tools/synth.tcl reads its settings from the environment)
#   SYNTH_REF        writes the RTL as a reference for equivalence checking
#   SYNTH_COUNTS     cell counts and area of a netlist
#   PNR              place and route on an OpenROAD Tcl script: $(PNR) -log LOG SCRIPT
#   SIM              four-state simulator, compiles and runs: $(SIM) -f FILES --top TOP
#   SIM_VERILATE     the simulator's Verilator front end
#   EQCHECK          equivalence checking on a job file (threads are set in the job): $(EQCHECK) --config JOB
#   EQCHECK_JOB      template of the equivalence job (tools/eqcheck.yaml.in)
#   EQUIV_RUN        reference, netlist copy and job for one level: TOP NETLIST HINTS FOLDER RTL_FILES..
#   SYNTH_SUMMARY    cells, registers, area and estimated slack of one synthesis folder
#   SYNTH_THREADS, PNR_THREADS, SIM_THREADS, EQCHECK_THREADS
# Open tools (OPENROAD, STA, YOSYS, KLAYOUT) are named here too.

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
SIM_THREADS ?= 2
EQCHECK_THREADS ?= 4

SYNTH_EXE ?= gatesyn
SYNTH = $(SYNTH_EXE)
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_REF = $(SYNTH_EXE) ref --threads $(SYNTH_THREADS)
SYNTH_COUNTS = $(SYNTH_EXE) counts --threads $(SYNTH_THREADS)
SYNTH_VERSION = $(SYNTH_EXE) --version

PNR_EXE ?= laypnr
PNR = $(PNR_EXE) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION = $(PNR_EXE) -version

SIM_EXE ?= poppy
SIM = $(SIM_EXE) sim --threads $(SIM_THREADS)
SIM_VERILATE = $(SIM_EXE) verilate
SIM_VERSION = $(SIM_EXE) --version

EQCHECK_EXE ?= eqcheck
EQCHECK = $(EQCHECK_EXE)
EQCHECK_JOB = tools/eqcheck.yaml.in
EQCHECK_VERSION = $(EQCHECK_EXE) --version

OPENROAD ?= openroad
STA ?= sta
YOSYS ?= yosys
KLAYOUT ?= klayout
SIGNOFF ?= signoff

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_VERSION)
	@$(PNR_VERSION)
	@$(SIM_VERSION)
	@$(EQCHECK_VERSION)

# Summary of one synthesis folder: cells registers area_um2 slack_ps
SYNTH_SUMMARY = tools/synth_summary.sh

# Equivalence of a netlist with its RTL: TOP NETLIST HINTS FOLDER RTL_FILES..
EQUIV_RUN = SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) EQCHECK_THREADS=$(EQCHECK_THREADS) tools/eqcheck_run.sh
