CHECKS_OUT ?= $(BUILD)/checks

# LATENCY
LATENCY_FILES ?= tb/files.f

.PHONY: latency
latency:
	python3 scripts/latency_check.py --sim '$(SIM)' --files $(LATENCY_FILES) --out $(CHECKS_OUT)/latency

# SCAN SHIFT
# LEVEL picks one level; the top runs with the partitions' netlists in place
# unless SCAN_PARTITIONS=blackbox.
LEVEL ?= rme_bank rme_link rme_top
SCAN_PARTITIONS ?= netlist

.PHONY: scan-sim $(addprefix scan-sim-,rme_bank rme_link rme_top)
scan-sim: $(addprefix scan-sim-,$(LEVEL))

$(addprefix scan-sim-,rme_bank rme_link rme_top): scan-sim-%:
	python3 scripts/scan_sim.py --level $* --sim '$(SIM)' --partitions $(SCAN_PARTITIONS) --out $(CHECKS_OUT)/scan/$*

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
XCHECK_RUN = $(SIM) -f tb/files.f --top rme_tb +test=latency +period_ns=0.941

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
