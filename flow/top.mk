# TOP LAYOUT FLOW
# The stages of rme_top read the partitions as abstracts from
# build/rme_top/abstract. A partition's abstract comes from the latest stage
# database of its own flow (TOP_VIEW_STAGE_LEVEL); a level whose flow has no
# database yet takes the stand-in named by TOP_STANDIN_LEVEL, if any.
TOP_BUILD := $(BUILD)/rme_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TOP_ABSTRACTS := $(TOP_BUILD)/abstract
TOP_VIEW_STAGES := route/routed.odb cts/cts.odb place/placed.odb pdn/pdn.odb floorplan/floorplan.odb
TOP_VIEW_STAGE_rme_bank ?= $(firstword $(wildcard $(addprefix $(BUILD)/rme_bank/,$(TOP_VIEW_STAGES))))
TOP_VIEW_STAGE_rme_link ?= $(firstword $(wildcard $(addprefix $(BUILD)/rme_link/,$(TOP_VIEW_STAGES))))
TOP_STANDIN_rme_bank ?=
TOP_STANDIN_rme_link ?=

# Procs for the steps that OpenROAD's commands do not cover.
TOP_HOOKS := tools/pnr_hooks.tcl

top_env = FLOW_PLATFORM=$(ASAP7) FLOW_DIR=flow FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(PNR_THREADS) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_ABSTRACTS=$(TOP_ABSTRACTS) FLOW_SDC=constraints/rme_top.func.sdc FLOW_HOOKS=$(TOP_HOOKS)

# $(1) stage script, $(2) log
top_run = $(top_env) $(PNR) flow/top/$(1).tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
  grep -h -E '^(STAGE|OUTLINE|PARTITION|VIEWS|SCAN|SPINE|CELLS|CUTS|REPAIR|TIMING)' $(2)

# $(1) level
define top_abstract
$(TOP_ABSTRACTS)/$(1).lef: $(TOP_VIEW_STAGE_$(1)) $(TOP_STANDIN_$(1)) flow/top/abstract.tcl
	@mkdir -p $$(@D)
	@if [ -n "$(TOP_VIEW_STAGE_$(1))" ]; then \
	  FLOW_LEVEL=$(1) FLOW_PLATFORM=$(ASAP7) FLOW_DIR=flow FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(PNR_THREADS) \
	    FLOW_SDC=constraints/$(1).func.sdc ABSTRACT_DB=$(TOP_VIEW_STAGE_$(1)) ABSTRACT_OUT=$(TOP_ABSTRACTS)/$(1) \
	    $(PNR) flow/top/abstract.tcl > $(TOP_ABSTRACTS)/$(1).log 2>&1 || { tail -30 $(TOP_ABSTRACTS)/$(1).log; exit 1; }; \
	  grep -h -E '^(ABSTRACT|STAGE)' $(TOP_ABSTRACTS)/$(1).log; \
	elif [ -n "$(TOP_STANDIN_$(1))" ]; then \
	  echo "ABSTRACT $(1): no database from its flow, so the stand-in $(TOP_STANDIN_$(1)) is used"; \
	  rm -f $(TOP_ABSTRACTS)/$(1).lib; cp $(TOP_STANDIN_$(1)) $$@; \
	else \
	  echo "ABSTRACT $(1): no database from its flow and no TOP_STANDIN_$(1)"; exit 1; \
	fi
endef
$(foreach level,rme_bank rme_link,$(eval $(call top_abstract,$(level))))

TOP_VIEWS := $(TOP_ABSTRACTS)/rme_bank.lef $(TOP_ABSTRACTS)/rme_link.lef
TOP_COMMON := flow/top/common.tcl flow/top/settings.tcl $(TOP_HOOKS) $(TOP_VIEWS)

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_NETLIST) $(TOP_COMMON) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pin_order.txt
	@mkdir -p $(@D)
	$(call top_run,floorplan,$(@D)/floorplan.log)

$(TOP_BUILD)/pdn/pdn.odb: $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_COMMON) flow/top/pdn.tcl
	@mkdir -p $(@D)
	$(call top_run,pdn,$(@D)/pdn.log)

$(TOP_BUILD)/scan/scan.odb: $(TOP_BUILD)/pdn/pdn.odb $(TOP_COMMON) flow/top/scan.tcl
	@mkdir -p $(@D)
	$(call top_run,scan,$(@D)/scan.log)

$(TOP_BUILD)/place/placed.odb: $(TOP_BUILD)/scan/scan.odb $(TOP_COMMON) flow/top/place.tcl flow/top/spine.tcl \
    flow/top/scan_stitch.tcl flow/top/cuts.tcl constraints/rme_top.func.sdc $(FLOW_SDC_PARTS)
	@mkdir -p $(@D)
	$(call top_run,place,$(@D)/place.log)

$(TOP_BUILD)/place/placed.png: $(TOP_BUILD)/place/placed.odb flow/top/picture.tcl
	FLOW_PLATFORM=$(ASAP7) FLOW_ABSTRACTS=$(TOP_ABSTRACTS) FLOW_DEF=$(TOP_BUILD)/place/placed.def FLOW_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/top/picture.tcl \
	  > $(TOP_BUILD)/place/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/place/picture.log; exit 1; }

$(TOP_BUILD)/place/channels.txt: $(TOP_BUILD)/place/placed.odb scripts/check_channels.py
	python3 scripts/check_channels.py $(TOP_BUILD)/place/placed.def > $@.new
	mv $@.new $@
	@cat $@

.PHONY: abstracts-top floorplan-top pdn-top scan-top place-top
abstracts-top: $(TOP_VIEWS)
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn/pdn.odb
scan-top: $(TOP_BUILD)/scan/scan.odb
place-top: $(addprefix $(TOP_BUILD)/place/,placed.odb placed.png)
