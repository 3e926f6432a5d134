SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

LEVELS := rme_bank rme_link rme_top

# SPEED GRADE
# GRADE selects the core clock period. The default grade builds into build/,
# every other one into a folder of its own, and the SDCs take the period from
# the GRADE variable of their environment.
GRADE ?= 1062
GRADE_PERIOD_1062 := 941
GRADE_PERIOD_1200 := 833
CLK_PERIOD := $(GRADE_PERIOD_$(GRADE))
ifeq ($(CLK_PERIOD),)
$(error unknown speed grade $(GRADE); the grades are 1062 and 1200)
endif
export GRADE
ifeq ($(GRADE),1062)
BUILD := build
RUNS := runs
else
BUILD := build/grade-$(GRADE)
RUNS := runs/grade-$(GRADE)
endif
CLK_PERIOD_NS := $(shell python3 -c 'print($(CLK_PERIOD) / 1000)')

# PDK
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(ASAP7)/lib/NLDM
KIT_LEF_DIR := $(ASAP7)/lef
LIB_DIR := $(BUILD)/lib

# The first flavour gives the library units; SLVT stays out until a path needs it.
VT_FLAVOURS ?= RVT LVT
vt_tag = $(patsubst %VT,%,$(1))

# Liberty files of one corner, in reading order: SIMPLE, INVBUF, AO, OA, SEQ per flavour.
corner_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
KIT_RC := $(ASAP7)/setRC.tcl

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs
libs: $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)

# RTL
# Each level's file list is the one in its design description, so that
# synthesis and sign-off read the same sources.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# SYNTHESIS SETTINGS
# Flops must have a scan twin (SDFH); latches, asynchronous flops, scan flops
# and every clock gate but ICGx1_ASAP7_75t_R stay out. The fractional-drive
# cells are barred as in the platform.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASR* DHL* DLL* \
  ICGx1_ASAP7_75t_*L ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_CLOCK_GATE_MAX_BITS := 32
SYNTH_SDC_DIR := /opt/signoff
SDC_PARTS := constraints/rme_grade.sdc constraints/rme_margins.sdc constraints/rme_ports.sdc

SYNTH_BLACKBOXES_rme_top := rme_bank rme_link
# The top reads the partitions' slow timing views, so its synthesis waits for
# their layouts. TOP_SYNTH_BLACKBOX=1 synthesizes it with the partitions as
# black boxes, for the early checks of the landing run.
TOP_SYNTH_BLACKBOX ?= 0
ifeq ($(TOP_SYNTH_BLACKBOX),1)
SYNTH_MACRO_LIBS_rme_top :=
else
SYNTH_MACRO_LIBS_rme_top := $(BUILD)/rme_bank/abstract/rme_bank_ss.lib $(BUILD)/rme_link/abstract/rme_link_ss.lib
endif
# The AXI5 read data and write response registers load while the master's
# ready is high. Behind a clock gate that port path had to settle before the
# gate's early clock and missed by 24 ps in flat timing, so these registers
# keep a hold multiplexer and meet their own clock. Taking the return
# pointers and the read stage off their gates too grew the link past its
# outline goal, and their earlier clocks drew the mean flop arrival 38 ps
# ahead of the gated port registers, which then missed their budgets.
SYNTH_CLOCK_GATE_EXCEPT_rme_link := u_rob.axi_*
SYNTH_RESETS_rme_bank := rst_n
SYNTH_RESETS_rme_link := rst_n rst_joint_n

# inputs.sha is rewritten only when a source, library or setting changes, so
# that synthesis reruns on content rather than on time stamps.
# $(1) output folder, $(2) top, $(3) files, $(4) parameters, $(5) SDC
define synth_job
$(1)/inputs.sha: FORCE $(SYNTH_MACRO_LIBS_$(2)) | $(LIBS_SS)
	@mkdir -p $(1)
	@{ echo '$(2) $(4) grade $(GRADE) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(SYNTH_CLOCK_GATE_MAX_BITS)$(if $(SYNTH_CLOCK_GATE_EXCEPT_$(2)), $(SYNTH_CLOCK_GATE_EXCEPT_$(2))) $(VT_FLAVOURS) $(SYNTH_BLACKBOXES_$(2))'; \
	  $(SYNTH_VERSION); \
	  sha256sum $(3) $(5) $(SDC_PARTS) $(SYNTH_SCRIPT) $(LIBS_SS) $(MACRO_LIBS) $(SYNTH_MACRO_LIBS_$(2)) \
	    $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(KIT_RC); } | sha256sum > $(1)/inputs.new
	@cmp -s $(1)/inputs.new $(1)/inputs.sha && rm $(1)/inputs.new || mv $(1)/inputs.new $(1)/inputs.sha

$(1)/synth.v: $(1)/inputs.sha $(LIBS_SS)
	SYNTH_TOP='$(2)' SYNTH_OUT='$(1)' SYNTH_FILES='$(3)' SYNTH_PARAMETERS='$(4)' SYNTH_SDC='$(5)' \
	SYNTH_LIBS='$(LIBS_SS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS) $(SYNTH_MACRO_LIBS_$(2))' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_RC='$(KIT_RC)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_CLOCK_GATE_MAX_BITS='$(SYNTH_CLOCK_GATE_MAX_BITS)' \
	SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(2))' SYNTH_RESETS='$(SYNTH_RESETS_$(2))' SYNTH_CLOCK_GATE_EXCEPT='$(SYNTH_CLOCK_GATE_EXCEPT_$(2))' \
	SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(1) --notes > $(1)/summary.txt
	@cat $(1)/summary.txt $(1)/vt.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_job,$(BUILD)/$(level)/synth,$(level),$(call design_files,$(level)),,constraints/$(level).func.sdc)))

.PHONY: synth-bank synth-link synth-top synth
synth-bank: $(BUILD)/rme_bank/synth/synth.v
synth-link: $(BUILD)/rme_link/synth/synth.v
synth-top: $(BUILD)/rme_top/synth/synth.v
synth: synth-bank synth-link synth-top

# LOCK TABLE TRIAL
# The bank at several lock-table sizes, set at synthesis only.
TRIAL_LOCK_ENTRIES := 8 16 32
TRIAL_DIR := $(BUILD)/rme_bank/trial

$(foreach entries,$(TRIAL_LOCK_ENTRIES),$(eval $(call synth_job,$(TRIAL_DIR)/lock_$(entries),rme_bank,$(call design_files,rme_bank),LOCK_ENTRIES=$(entries),constraints/rme_bank.func.sdc)))

.PHONY: trial-bank
trial-bank: $(TRIAL_DIR)/summary.txt
	@cat $<

$(TRIAL_DIR)/summary.txt: $(foreach entries,$(TRIAL_LOCK_ENTRIES),$(TRIAL_DIR)/lock_$(entries)/synth.v)
	@{ printf '%-12s %8s %10s %10s %9s\n' lock_entries cells registers area_um2 slack_ps; \
	  for entries in $(TRIAL_LOCK_ENTRIES); do \
	    line=$$($(SYNTH_SUMMARY) $(TRIAL_DIR)/lock_$$entries) || exit 1; \
	    printf '%-12s %8s %10s %10s %9s\n' $$entries $$line; \
	  done; } > $@

# OWN CHECKS
# Latency at the link boundary, scan shift through every chain, IR share.
include scripts/checks.mk

# LAYOUT FLOW
# The layout stages live in flow/flow.mk, which may not exist yet.
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
endif

# EARLY SIGN-OFF
# The placed DEF where the layout flow has written one, else the netlist.
early_input = $(firstword $(wildcard $(BUILD)/$(1)/place/placed.def) $(BUILD)/$(1)/synth/synth.v)
EARLY_INPUT_rme_bank ?= $(call early_input,rme_bank)
EARLY_INPUT_rme_link ?= $(call early_input,rme_link)
EARLY_INPUT_rme_top ?= $(call early_input,rme_top)

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%:
	$(SIGNOFF) run signoff/$*.toml -D grade=$(GRADE) -D build=$(BUILD) --early $(EARLY_INPUT_$*)

# EQUIVALENCE
# The bank's last flow netlist (after placement, scan stitched) against its
# RTL, with scan_en held at 0 and the scan outputs taken off both sides.
ifneq ($(wildcard flow/flow.mk),)
EQUIV_NETLIST_rme_bank ?= $(BUILD)/rme_bank/place/placed.v
$(BUILD)/rme_bank/place/placed.v: $(BUILD)/rme_bank/place/placed.odb ;
endif
EQUIV_NETLIST_rme_bank ?= $(BUILD)/rme_bank/synth/synth.v

.PHONY: equiv-bank
equiv-bank: $(EQUIV_NETLIST_rme_bank) $(BUILD)/rme_bank/synth/synth.v
	EQUIV_LIBS='$(LIBS_SS) $(MACRO_LIBS)' $(EQUIV_RUN) rme_bank $(EQUIV_NETLIST_rme_bank) \
	  $(BUILD)/rme_bank/synth/hints $(BUILD)/rme_bank/equiv $(call design_files,rme_bank)

# MODEL AND BENCH
.PHONY: model bench-sim
model:
	$(MAKE) -C model/murphi

# Every run of the bench in designs/rme_top.json, with the macro and cell
# models under sim/, in four states.
BENCH_DESIGN ?= designs/rme_top.json
BENCH_DIR := $(BUILD)/bench
bench_field = $(shell python3 -c 'import json,sys; b=json.load(open(sys.argv[1]))["bench"] or {}; v=b.get(sys.argv[2]) or []; print("\n".join(v) if isinstance(v,list) else v)' $(BENCH_DESIGN) $(1))
bench-sim:
	@test -n "$(call bench_field,top)" || { echo "$(BENCH_DESIGN) has no bench yet"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	cp tb/files.f $(BENCH_DIR)/files.f
	@python3 -c 'import json,sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(BENCH_DESIGN) | \
	while read -r plusargs; do \
	  log=$(BENCH_DIR)/$$(echo $$plusargs | tr -c 'A-Za-z0-9_=\n' '_').log; \
	  echo "== $$plusargs"; \
	  $(SIM) -f $(BENCH_DIR)/files.f --top $(call bench_field,top) $$plusargs +period_ns=$(CLK_PERIOD_NS) < /dev/null > $$log 2>&1 || \
	    { tail -20 $$log; exit 1; }; \
	  tail -1 $$log | grep -qx 'BENCH PASS' || { tail -20 $$log; echo "no BENCH PASS at the end of $$log"; exit 1; }; \
	  grep -h '^FIGURE' $$log || true; \
	done

# CONTINUOUS INTEGRATION
# Function sign-off of the top, the bank's flow through placement with its
# floorplan checks, equivalence of that netlist, and early sign-off of every
# level: the bank on its placed DEF, the link and the top on their netlists.
CI_OUT := $(BUILD)/ci
.PHONY: ci
ci: tool-versions
	$(SIGNOFF) lock
	python3 model/test_model.py
	$(MAKE) latency xcheck
	$(SIGNOFF) run signoff/rme_top.toml --only $(CI_FUNCTION_CHECKS) -j 4 --out $(CI_OUT)/rme_top.function
	$(MAKE) place-bank
	$(MAKE) equiv-bank
	$(MAKE) synth-link
	$(MAKE) synth-top TOP_SYNTH_BLACKBOX=1
	$(MAKE) early-rme_bank EARLY_INPUT_rme_bank=$(BUILD)/rme_bank/place/placed.def
	$(MAKE) early-rme_link EARLY_INPUT_rme_link=$(BUILD)/rme_link/synth/synth.v
	$(MAKE) early-rme_top EARLY_INPUT_rme_top=$(BUILD)/rme_top/synth/synth.v
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# HAND-OFF
# `make` builds every level to GDS and gathers its views under build/handoff:
# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of
# each mode.
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := $(call handoff_files,rme_bank) $(call handoff_files,rme_link) $(TOP_HANDOFF_FILES)

.PHONY: all handoff layout
all: handoff
layout: final-bank final-link final-top
handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF) && mkdir -p $(addprefix $(HANDOFF)/,$(LEVELS))
	@for file in $(call handoff_files,rme_bank); do cp $$file $(HANDOFF)/rme_bank/; done
	@for file in $(call handoff_files,rme_link); do cp $$file $(HANDOFF)/rme_link/; done
	@for file in $(TOP_HANDOFF_FILES); do cp $$file $(HANDOFF)/rme_top/; done
	@cd $(HANDOFF) && sha256sum */* > SHA256SUMS && ls -l */*

# SIGN-OFF
# A grade other than the default is signed off from design descriptions with
# its period, written from designs/ into its build folder.
SIGNOFF_GRADE := -D grade=$(GRADE) -D build=$(BUILD)
ifneq ($(GRADE),1062)
GRADE_DESIGNS := $(addprefix $(BUILD)/designs/,$(addsuffix .json,$(LEVELS)))
$(BUILD)/designs/%.json: designs/%.json
	@mkdir -p $(@D)
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); [c.update(period_ns=$(CLK_PERIOD_NS), target_ns=$(CLK_PERIOD_NS)) for c in d["clocks"]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@
endif
.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

# Every level from its sources to GDS, then one whole sign-off run at a time
# (each in build/signoff/LEVEL), then the project's own checks. Every step
# runs even after one fails, and the target fails if any did.
# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv, and
# SIGNOFF_RELEASE=--release applies the release bars, under which an open
# item fails.
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
OWN_CHECKS := $(BUILD)/rme_bank/place/checks.txt $(BUILD)/rme_link/place/checks.txt $(TOP_BUILD)/place/channels.txt

.PHONY: signoff own-checks
signoff: handoff $(GRADE_DESIGNS)
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_GRADE) --out $(BUILD)/signoff/$$level -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(BUILD)/signoff_$$level.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff_$$level.log | sed "s/^/$$level: /"; \
	done; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS) slvt-final cell-classes power-sources strap-ends latency-gates xcheck scan-sim ir-share flat-top check-views pin-tables-check; do \
	  echo "== $$target"; $(MAKE) $$target || { echo "FAILED $$target"; status=1; }; \
	done; \
	exit $$status

# RECORDS
# The console output of one make signoff, each level's stage excerpts and
# final picture, and the top's flat timing and latency table, into runs/
# (runs/grade-GRADE/ for a grade other than the default). RECORD_NOTE names
# the run in the files' first lines.
RECORD_NOTE ?= make signoff of commit $(shell git rev-parse --short HEAD)
.PHONY: records
records:
	@for level in $(LEVELS); do \
	  mkdir -p $(RUNS)/$$level; \
	  cp $(BUILD)/signoff_$$level.log $(RUNS)/$$level/signoff.txt; \
	  BUILD=$(BUILD) scripts/flow_excerpt.sh $$level > $(RUNS)/$$level/flow.txt; \
	  cp $(BUILD)/$$level/final/final.png $(RUNS)/$$level/final.png; \
	done
	@{ echo "# Flat timing of rme_top with every partition's netlist and SPEF (make flat-top, scripts/flat_timing.tcl), $(RECORD_NOTE), period $(CLK_PERIOD) ps"; \
	  echo "# Port budgets count from the mean flop arrival over every register of the assembled block (interface specification, section Port timing). Each verdict also holds the top's own mean to within 10 ps of the block's."; \
	  echo; cat $(BUILD)/rme_top/flat/summary.txt; } > $(RUNS)/rme_top/flat.txt
	@{ echo "# Uncontended read latency to each bank at the u_link boundary, in clk cycles, from the request valid"; \
	  echo "# on u_link's lreq or rreq port to the response valid on its lrsp or rrsp port. Limit 10 cycles, equal"; \
	  echo "# on every bank of a lane. $(RECORD_NOTE)."; \
	  echo; cat $(CHECKS_OUT)/latency/latency.txt; } > $(RUNS)/rme_top/latency.txt
	@ls -l $(RUNS)/*/

# SLVT share of every level's final layout, repair and fill included.
.PHONY: slvt-final
slvt-final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/final.odb)
	@status=0; \
	for level in $(LEVELS); do \
	  echo "$$level"; python3 scripts/check_slvt.py $(BUILD)/$$level/final/final.def || status=1; \
	done; \
	exit $$status

# HELP
.PHONY: help FORCE
FORCE:
help:
	@echo '(no target), all, handoff         every level to GDS and its views into build/handoff'
	@echo 'signoff                           every level rebuilt, the sign-off run of each, then the own checks'
	@echo 'own-checks                        utilization, channels, SLVT, latency, scan shift, IR share, flat timing'
	@echo 'synth-bank synth-link synth-top   synthesis of one level into build/LEVEL/synth'
	@echo 'trial-bank                        the bank at LOCK_ENTRIES 8, 16 and 32'
	@echo 'early                             early sign-off of every level (early-LEVEL for one)'
	@echo 'equiv-bank                        equivalence of the bank netlist with its RTL'
	@echo 'ci                                the landing check (about 20 minutes)'
	@echo 'model                             the protocol models'
	@echo 'bench-sim                         the top testbench in the four-state simulator'
	@echo 'latency                           uncontended read latency to each bank at the link boundary'
	@echo 'xcheck                            no control output unknown after reset, in four states'
	@echo 'scan-sim                          scan shift through every chain (LEVEL=... for one level)'
	@echo 'ir-share                          static IR drop of each level against its share'
	@echo 'libs                              run-time copies of the PDK Liberty files'
