CHECKS_OUT ?= $(BUILD)/checks

# LATENCY
# The same bench on the RTL and on the final netlists of every level. The
# netlists are read as they are, so the layouts must be built first.
LATENCY_OUT ?= $(CHECKS_OUT)/latency
LATENCY_FILES ?= tb/files.f
LATENCY_BENCH ?= tests/latency/tb_latency.sv
LATENCY_NETLIST_rme_top ?= $(BUILD)/rme_top/final/final.v
LATENCY_NETLIST_rme_link ?= $(BUILD)/rme_link/final/final.v
LATENCY_NETLIST_rme_bank ?= $(BUILD)/rme_bank/final/final.v
LATENCY_RUN = python3 scripts/latency_check.py run --sim '$(SIM)' --files $(LATENCY_FILES) --bench $(LATENCY_BENCH)

.PHONY: latency latency-gates
latency:
	$(LATENCY_RUN) --mode rtl --out $(LATENCY_OUT)/rtl

latency-gates: latency
	$(LATENCY_RUN) --mode gates --top-netlist $(LATENCY_NETLIST_rme_top) --link-netlist $(LATENCY_NETLIST_rme_link) \
	  --bank-netlist $(LATENCY_NETLIST_rme_bank) --out $(LATENCY_OUT)/gates
	@python3 scripts/latency_check.py table $(LATENCY_OUT)/rtl $(LATENCY_OUT)/gates --out $(LATENCY_OUT)/latency.txt

# SCAN SHIFT
# LEVEL picks one level; the top runs with the partitions' netlists in place
# unless SCAN_PARTITIONS=blackbox.
LEVEL ?= rme_bank rme_link rme_top
SCAN_PARTITIONS ?= netlist

.PHONY: scan-sim $(addprefix scan-sim-,rme_bank rme_link rme_top)
scan-sim: $(addprefix scan-sim-,$(LEVEL))

$(addprefix scan-sim-,rme_bank rme_link rme_top): scan-sim-%:
	python3 scripts/scan_sim.py --level $* --build $(BUILD) --sim '$(SIM)' --partitions $(SCAN_PARTITIONS) --out $(CHECKS_OUT)/scan/$*

# IR DROP SHARE
IR_REPORT_rme_top ?= $(BUILD)/signoff/rme_top/report.json
IR_REPORT_rme_bank ?= $(BUILD)/signoff/rme_bank/report.json
IR_REPORT_rme_link ?= $(BUILD)/signoff/rme_link/report.json

.PHONY: ir-share
ir-share:
	python3 scripts/check_ir_share.py --top $(IR_REPORT_rme_top) $(IR_REPORT_rme_bank) $(IR_REPORT_rme_link)

# UNKNOWN OUTPUTS
# A short bench run in four states, whose monitor fails on any unknown
# control output once reset has acted, and the same run with one output
# forced unknown, which must fail.
XCHECK_OUT := $(CHECKS_OUT)/xcheck
XCHECK_RUN = $(SIM) -f tb/files.f --top rme_tb +test=latency +period_ns=$(CLK_PERIOD_NS)

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_OUT)
	$(XCHECK_RUN) < /dev/null > $(XCHECK_OUT)/clean.log 2>&1 || { tail -20 $(XCHECK_OUT)/clean.log; exit 1; }
	@tail -1 $(XCHECK_OUT)/clean.log | grep -qx 'BENCH PASS' || { echo "xcheck: no BENCH PASS in $(XCHECK_OUT)/clean.log"; exit 1; }
	@if $(XCHECK_RUN) +inject_unknown=20 < /dev/null > $(XCHECK_OUT)/injected.log 2>&1; then \
	  echo "xcheck: the run with axi_bvalid forced unknown passed, so the check is blind"; exit 1; fi
	@grep -q 'a control output is unknown' $(XCHECK_OUT)/injected.log || { tail -20 $(XCHECK_OUT)/injected.log; \
	  echo "xcheck: the injected run failed for another reason"; exit 1; }
	@echo "xcheck: no control output unknown after reset in four states; an injected unknown was caught"

# SUPPLY SOURCES
# The top's sign-off configuration holds a copy of the bump feed points that
# the grid stage writes; a grid or die change must be copied there.
.PHONY: power-sources
power-sources: $(BUILD)/rme_top/pdn/pdn.odb
	@mkdir -p $(CHECKS_OUT)
	@grep -o '\["M9"[^]]*\]' $(BUILD)/rme_top/pdn/power_sources.toml > $(CHECKS_OUT)/sources_grid.txt
	@grep -o '\["M9"[^]]*\]' signoff/rme_top.toml > $(CHECKS_OUT)/sources_signoff.txt
	@test -s $(CHECKS_OUT)/sources_grid.txt || { echo "power-sources: the grid stage wrote no feed points"; exit 1; }
	@cmp -s $(CHECKS_OUT)/sources_grid.txt $(CHECKS_OUT)/sources_signoff.txt || \
	  { echo "power-sources: signoff/rme_top.toml differs from $(BUILD)/rme_top/pdn/power_sources.toml"; exit 1; }
	@echo "power-sources: $$(wc -l < $(CHECKS_OUT)/sources_grid.txt) feed points, the same in the grid and in sign-off"

# M4 LINE ENDS AT SUPPLY VIAS
# The partitions' own DRC samples windows, so every final layout is measured
# in full for signal wire ends on M4 that face a supply via's M4 pad closer
# than the kit's 40 nm line-end spacing.
STRAP_ENDS_LEFS = $(TECH_LEF) $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: strap-ends
strap-ends: $(BUILD)/rme_bank/final/final.def $(BUILD)/rme_link/final/final.def
	@mkdir -p $(CHECKS_OUT)/strap_ends
	@status=0; \
	for level in rme_bank:fakeram_256x64 rme_link:fakeregfile_128x64; do \
	  name=$${level%%:*}; macro=$${level##*:}; \
	  $(OPENROAD) -python -exit scripts/strap_line_ends.py $(BUILD)/$$name/final/final.def $(STRAP_ENDS_LEFS) \
	    $(KIT_LEF_DIR)/$$macro.lef > $(CHECKS_OUT)/strap_ends/$$name.log 2>&1 || status=1; \
	  grep -A12 'supply via pads' $(CHECKS_OUT)/strap_ends/$$name.log | sed "s/^/$$name: /" | head -6; \
	  grep -q 'supply via pads' $(CHECKS_OUT)/strap_ends/$$name.log || { tail -5 $(CHECKS_OUT)/strap_ends/$$name.log; status=1; }; \
	done; \
	exit $$status

# CLOCK INSERTION
# Mean arrival and skew of the rising edge at every register of the flat
# design (the top's final netlist with each partition's netlist and SPEF),
# one session a corner. Figures in the integration notes come from here.
CLOCK_CORNERS ?= SS TT FF
CLOCK_OUT := $(CHECKS_OUT)/clock

.PHONY: clock-insertion
clock-insertion:
	@mkdir -p $(CLOCK_OUT)
	@rm -f $(CLOCK_OUT)/summary.txt
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_PLATFORM=$(ASAP7) CLOCK_CORNER=$$corner CLOCK_MODE=func CLOCK_TOP=$(BUILD)/rme_top/final \
	  CLOCK_PARTITIONS='rme_bank:$(BUILD)/rme_bank/abstract rme_link:$(BUILD)/rme_link/abstract' \
	  $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/clock_insertion.tcl > $(CLOCK_OUT)/$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_OUT)/$$corner.log; exit 1; }; \
	  grep -h '^CLOCK' $(CLOCK_OUT)/$$corner.log >> $(CLOCK_OUT)/summary.txt || { echo "clock-insertion: no figures in $(CLOCK_OUT)/$$corner.log"; exit 1; }; \
	done
	@cat $(CLOCK_OUT)/summary.txt

# PIN TABLES
# The pin tables of the integration notes, written from the pin orders and
# the RTL port lists alone, of the work tree or of PIN_TABLES_REV.
# pin-tables-check fails when the committed file differs from what the
# script writes. pin-tables-def writes the same tables with each section's
# span measured in the final DEFs, outside doc/; its pin layers must match.
PIN_TABLES := doc/integration_pins.rst
PIN_TABLES_REV ?=
PIN_TABLES_RUN = python3 scripts/pin_tables.py $(if $(PIN_TABLES_REV),--rev $(PIN_TABLES_REV))

.PHONY: pin-tables pin-tables-check pin-tables-def
pin-tables:
	$(PIN_TABLES_RUN) --out $(PIN_TABLES)

pin-tables-check:
	$(PIN_TABLES_RUN) --check --out $(PIN_TABLES)

pin-tables-def:
	@mkdir -p $(CHECKS_OUT)/pins
	$(PIN_TABLES_RUN) --def $(BUILD) --out $(CHECKS_OUT)/pins/integration_pins.rst

# HAND-OFF VIEWS
# Each partition's abstract against its final DEF, and its Liberty views
# against its own netlist and SPEF, timed one corner a session from the SDC
# without port drivers as the views were made. Then the top's GDS and its
# sign-off's use of the views. Every step runs, and the target fails if a
# step failed or found a difference. Ports are timed at a slew of 0, as the
# views were made, and at 40 ps, an index of the views' tables.
# VIEWS_LEVELS=rme_bank VIEWS_ONLY=liberty checks only the bank's Liberty, as
# the bank's sign-off does on a view with a moved arc ([[fault]]).
VIEWS_OUT ?= $(CHECKS_OUT)/views
VIEWS_ONLY ?= abstract,liberty,gds,signoff
VIEWS_LEVELS := rme_bank rme_link
VIEWS_SLEWS ?= 0 40
VIEWS_TOLERANCE_PS ?= 3
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CELL_LEFS := $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
views_macros = $(foreach level,$(VIEWS_LEVELS),$(level):$(FLOW_MACRO_$(level)))

.PHONY: check-views
check-views:
	@mkdir -p $(VIEWS_OUT)
	@rm -f $(VIEWS_OUT)/*.timing $(VIEWS_OUT)/*.txt
	@status=0; \
	for entry in $(views_macros); do \
	  level=$${entry%%:*}; \
	  for corner in ss tt ff; do \
	    SDC_NO_DRIVERS=1 VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_PLATFORM=$(ASAP7) VIEWS_MACROS=$${entry#*:} \
	    VIEWS_NETLIST=$(BUILD)/$$level/abstract/$$level.v VIEWS_SPEF=$(BUILD)/$$level/abstract/$$level.spef \
	    VIEWS_SDC=constraints/$$level.func.sdc VIEWS_SLEWS='$(VIEWS_SLEWS)' VIEWS_TIMING=$(VIEWS_OUT)/$${level}_$$corner.timing \
	    $(STA) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/check_views_timing.tcl \
	      > $(VIEWS_OUT)/$${level}_$$corner.log 2>&1 || { tail -5 $(VIEWS_OUT)/$${level}_$$corner.log; status=1; }; \
	    grep -h '^VIEWS' $(VIEWS_OUT)/$${level}_$$corner.log; \
	  done; \
	done; \
	$(VIEWS_PYTHON) scripts/check_views.py --build $(BUILD) --timing $(VIEWS_OUT) --out $(VIEWS_OUT) \
	  --tech-lef $(TECH_LEF) --cell-lefs $(VIEWS_CELL_LEFS) $(MACRO_LEFS) --macros $(views_macros) \
	  --tolerance $(VIEWS_TOLERANCE_PS) --only $(VIEWS_ONLY) --levels $(VIEWS_LEVELS) rme_top || status=1; \
	exit $$status

# CELL CLASSES
# Placed cells by origin from every level's final DEF, with the rules of
# scripts/power_breakdown.py, and the block's cells and hold buffers against
# their limits. The DEFs are read as they are.
# The faster grade may take 165,000 cells; the hold buffers are capped alike.
CELL_CLASSES_MAX_1062 := 150000
CELL_CLASSES_MAX_1200 := 165000
.PHONY: cell-classes
cell-classes:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/cell_classes.py $(BUILD) --max-cells $(CELL_CLASSES_MAX_$(GRADE)) --max-hold 7750 2>&1 | tee $(CHECKS_OUT)/cell_classes.txt

# HOLD BUFFER CLASSES
# Where each level's hold buffer chains end (scan input, a flop behind a
# port, a flop inside, a port), timed at FF and SS on the final layout, for
# the run records. One line a chain end in HOLD_CLASSES_OUT/LEVEL.tsv.
HOLD_CLASSES_OUT := $(CHECKS_OUT)/hold_classes

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_CLASSES_OUT)
	@$(foreach level,rme_bank rme_link,\
	  $(call flow_env,$(level)) FLOW_CORNERS='SS FF' HOLD_CLASSES_OUT=$(HOLD_CLASSES_OUT)/$(level).tsv \
	    $(PNR) scripts/hold_classes.tcl > $(HOLD_CLASSES_OUT)/$(level).log 2>&1 || { tail -5 $(HOLD_CLASSES_OUT)/$(level).log; exit 1; }; \
	  grep -h '^CLASS' $(HOLD_CLASSES_OUT)/$(level).log;)
	@$(top_env) FLOW_CORNERS='SS FF' HOLD_CLASSES_OUT=$(HOLD_CLASSES_OUT)/rme_top.tsv \
	  $(PNR) scripts/hold_classes.tcl > $(HOLD_CLASSES_OUT)/rme_top.log 2>&1 || { tail -5 $(HOLD_CLASSES_OUT)/rme_top.log; exit 1; }
	@grep -h '^CLASS' $(HOLD_CLASSES_OUT)/rme_top.log

# IDLE MUTANT
# The bank mutant that the sign-off leaves alive holds pick_valid ||
# replay_valid at 1 in the scheduler's candidate, so the stage A+1 payload
# and the SRAM clocks run while nothing is accepted. It is proved equal to the
# RTL at every output and at every SRAM pin while that SRAM is enabled.
IDLE_MUTANT_OUT := $(CHECKS_OUT)/idle_mutant
IDLE_MUTANT_CPU ?= 600

.PHONY: idle-mutant
idle-mutant:
	python3 scripts/prove_idle_mutant.py --yosys $(YOSYS) --cpu-limit $(IDLE_MUTANT_CPU) --out $(IDLE_MUTANT_OUT) \
	  --replace 'pick_valid || replay_valid || in_valid' "1'b1 || in_valid"
