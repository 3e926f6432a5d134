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
