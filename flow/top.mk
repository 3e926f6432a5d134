# TOP LAYOUT FLOW
# The stages of rme_top read the partitions as abstracts from
# build/rme_top/abstract, copied from each partition's hand-off views
# (abstract LEF and a timing view for each corner), so the top waits for
# the partitions' layouts. With TOP_EARLY_ABSTRACTS=1 an abstract comes
# instead from the latest stage database of the partition's own flow, with
# a slow timing view from placement, and a level whose flow has no database
# yet takes the stand-in named by TOP_STANDIN_LEVEL, if any.
TOP_BUILD := $(BUILD)/rme_top
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TOP_ABSTRACTS := $(TOP_BUILD)/abstract
TOP_VIEW_STAGES := route/routed.odb cts/cts.odb place/placed.odb pdn/pdn.odb floorplan/floorplan.odb
TOP_VIEW_STAGE_rme_bank ?= $(firstword $(wildcard $(addprefix $(BUILD)/rme_bank/,$(TOP_VIEW_STAGES))))
TOP_VIEW_STAGE_rme_link ?= $(firstword $(wildcard $(addprefix $(BUILD)/rme_link/,$(TOP_VIEW_STAGES))))
TOP_EARLY_ABSTRACTS ?= 0
TOP_STANDIN_rme_bank ?=
TOP_STANDIN_rme_link ?=
TOP_CORNERS := SS FF

# Procs for the steps that OpenROAD's commands do not cover.
TOP_HOOKS := tools/pnr_hooks.tcl

top_env = FLOW_PLATFORM=$(ASAP7) FLOW_DIR=flow FLOW_BUILD=$(TOP_BUILD) FLOW_THREADS=$(FLOW_THREADS_rme_top) \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_ABSTRACTS=$(TOP_ABSTRACTS) FLOW_SDC=constraints/rme_top.func.sdc FLOW_HOOKS=$(TOP_HOOKS)

# $(1) stage script, $(2) log
top_run = $(top_env) $(PNR) flow/top/$(1).tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
  grep -h -E '^(STAGE|OUTLINE|PARTITION|VIEWS|SCAN|SPINE|CELLS|CUTS|REPAIR|TIMING)' $(2)

# $(1) level
define top_abstract
ifneq ($(TOP_EARLY_ABSTRACTS),1)
$(TOP_ABSTRACTS)/$(1).lef: $(BUILD)/$(1)/abstract/$(1)_ss.lib
	@mkdir -p $$(@D)
	rm -f $(TOP_ABSTRACTS)/$(1)_*.lib $(TOP_ABSTRACTS)/$(1)_*.clock
	cp $(BUILD)/$(1)/abstract/$(1).lef $$@
	$$(foreach corner,ss tt ff,cp $(BUILD)/$(1)/abstract/$(1)_$$(corner).lib $(BUILD)/$(1)/abstract/$(1)_$$(corner).clock $(TOP_ABSTRACTS)/ &&) true
	@echo "ABSTRACT $(1): hand-off views of $$$$(date -r $(BUILD)/$(1)/abstract/$(1)_ss.lib '+%F %T')"
else
$(TOP_ABSTRACTS)/$(1).lef: $(TOP_VIEW_STAGE_$(1)) $(TOP_STANDIN_$(1)) flow/top/abstract.tcl
	@mkdir -p $$(@D)
	@if [ -n "$(TOP_VIEW_STAGE_$(1))" ]; then \
	  FLOW_LEVEL=$(1) FLOW_PLATFORM=$(ASAP7) FLOW_DIR=flow FLOW_BUILD=$(BUILD)/$(1) FLOW_THREADS=$(PNR_THREADS) \
	    FLOW_HOOKS=$(TOP_HOOKS) FLOW_SDC=constraints/$(1).func.sdc ABSTRACT_DB=$(TOP_VIEW_STAGE_$(1)) ABSTRACT_OUT=$(TOP_ABSTRACTS)/$(1) \
	    $(PNR) flow/top/abstract.tcl > $(TOP_ABSTRACTS)/$(1).log 2>&1 || { tail -30 $(TOP_ABSTRACTS)/$(1).log; exit 1; }; \
	  grep -h -E '^(ABSTRACT|STAGE)' $(TOP_ABSTRACTS)/$(1).log; \
	elif [ -n "$(TOP_STANDIN_$(1))" ]; then \
	  echo "ABSTRACT $(1): no database from its flow, so the stand-in $(TOP_STANDIN_$(1)) is used"; \
	  rm -f $(TOP_ABSTRACTS)/$(1)_*.lib $(TOP_ABSTRACTS)/$(1)_*.clock; cp $(TOP_STANDIN_$(1)) $$@; \
	else \
	  echo "ABSTRACT $(1): no database from its flow and no TOP_STANDIN_$(1)"; exit 1; \
	fi
endif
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
	python3 scripts/check_channels.py $(TOP_BUILD)/place/placed.def --lef $(TOP_VIEWS) > $@.new
	mv $@.new $@
	@cat $@

# AFTER PLACEMENT
# Stages from the clock tree on time SS and FF together.
TOP_STAGE_COMMON := $(TOP_COMMON) constraints/rme_top.func.sdc $(FLOW_SDC_PARTS) flow/top/clock_report.tcl

# $(1) stage script, $(2) log
top_run_after = $(top_env) FLOW_CORNERS='$(TOP_CORNERS)' $(PNR) flow/top/$(1).tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
  grep -h -E '^(STAGE|VIEWS|CTS|REPAIR|TIMING|ROUTE|FILL)' $(2)

$(TOP_BUILD)/cts/cts.odb: $(TOP_BUILD)/place/placed.odb $(TOP_STAGE_COMMON) flow/top/cts.tcl
	@mkdir -p $(@D)
	$(call top_run_after,cts,$(@D)/cts.log)

$(TOP_BUILD)/grt/grt.odb: $(TOP_BUILD)/cts/cts.odb $(TOP_STAGE_COMMON) flow/top/grt.tcl
	@mkdir -p $(@D)
	$(call top_run_after,grt,$(@D)/grt.log)

$(TOP_BUILD)/route/routed.odb: $(TOP_BUILD)/grt/grt.odb $(TOP_COMMON) flow/top/route.tcl
	@mkdir -p $(@D)
	$(call top_run_after,route,$(@D)/route.log)

$(TOP_BUILD)/eco/eco.odb: $(TOP_BUILD)/route/routed.odb $(TOP_STAGE_COMMON) flow/top/eco.tcl
	@mkdir -p $(@D)
	$(call top_run_after,eco,$(@D)/eco.log)

$(TOP_BUILD)/final/final.odb: $(TOP_BUILD)/eco/eco.odb $(TOP_STAGE_COMMON) flow/top/final.tcl
	@mkdir -p $(@D)
	$(call top_run_after,final,$(@D)/final.log)

# The top's GDS takes each partition's GDS for the cell of its abstract, and
# the kit's cells; the partitions' own SRAMs have no layout in the kit.
TOP_PARTITION_GDS := $(BUILD)/rme_bank/final/rme_bank.gds $(BUILD)/rme_link/final/rme_link.gds
$(TOP_BUILD)/final/rme_top.gds: $(TOP_BUILD)/final/final.odb $(TOP_PARTITION_GDS) flow/top/merge_gds.py
	$(KLAYOUT) -zz -r flow/top/merge_gds.py -rd def=$(TOP_BUILD)/final/final.def -rd top=rme_top \
	  -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd tech_lef=$(TECH_LEF) -rd lefs='$(FLOW_CELL_LEFS) $(TOP_VIEWS)' \
	  -rd cells='$(FLOW_CELL_GDS)' -rd partitions='$(TOP_PARTITION_GDS)' \
	  -rd allow_empty='$(FLOW_GDS_EMPTY)' -rd out=$@.new > $(TOP_BUILD)/final/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final/gds.log; exit 1; }
	@grep -E '^(note|wrote)' $(TOP_BUILD)/final/gds.log
	mv $@.new $@

$(TOP_BUILD)/final/final.png: $(TOP_BUILD)/final/final.odb flow/top/picture.tcl
	FLOW_PLATFORM=$(ASAP7) FLOW_ABSTRACTS=$(TOP_ABSTRACTS) FLOW_DEF=$(TOP_BUILD)/final/final.def FLOW_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/top/picture.tcl \
	  > $(TOP_BUILD)/final/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/final/picture.log; exit 1; }

# FLAT TIMING
# Both levels' routed netlists and parasitics, one session a mode and corner.
FLAT_BUILD := $(TOP_BUILD)/flat
FLAT_INPUTS := $(TOP_BUILD)/final/final.odb $(BUILD)/rme_bank/abstract/rme_bank.spef $(BUILD)/rme_link/abstract/rme_link.spef \
  scripts/flat_timing.tcl constraints/rme_top.func.sdc constraints/rme_top.scan_shift.sdc
$(FLAT_BUILD)/summary.txt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	rm -f $@.new
	$(foreach mode,func scan_shift,$(foreach corner,SS FF,\
	  FLAT_PLATFORM=$(ASAP7) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_OUT=$(FLAT_BUILD)/$(mode)_$(corner) \
	  FLAT_TOP_NETLIST=$(TOP_BUILD)/final/final.v FLAT_TOP_SPEF=$(TOP_BUILD)/final/rme_top.spef \
	  FLAT_PARTITIONS='rme_bank:$(BUILD)/rme_bank/abstract rme_link:$(BUILD)/rme_link/abstract' \
	  $(PNR) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(FLAT_BUILD)/$(mode)_$(corner).log; exit 1; }; \
	  grep -h '^FLAT' $(FLAT_BUILD)/$(mode)_$(corner).log >> $@.new;))
	mv $@.new $@
	@cat $@

# Hand-off views of the top: a timing view a corner, each in a session of
# its own from the SDC without port drivers, the abstract, and the
# constraints of each mode.
TOP_HANDOFF := $(TOP_BUILD)/abstract_top
$(TOP_HANDOFF)/rme_top_ss.lib: $(TOP_BUILD)/final/final.odb $(TOP_STAGE_COMMON) flow/top/views.tcl
	@mkdir -p $(@D)
	$(foreach corner,SS TT FF,\
	  $(top_env) FLOW_CORNERS=$(corner) SDC_NO_DRIVERS=1 $(PNR) flow/top/views.tcl > $(@D)/views_$(corner).log 2>&1 \
	  || { tail -30 $(@D)/views_$(corner).log; exit 1; }; grep -h '^VIEWS' $(@D)/views_$(corner).log;)
	cp $(TOP_BUILD)/final/final.v $(TOP_HANDOFF)/rme_top.v
	cp $(TOP_BUILD)/final/rme_top.spef $(TOP_HANDOFF)/rme_top.spef
$(foreach file,rme_top_tt.lib rme_top_ff.lib rme_top.lef rme_top.v rme_top.spef,$(eval $(TOP_HANDOFF)/$(file): $(TOP_HANDOFF)/rme_top_ss.lib ;))

$(TOP_HANDOFF)/rme_top.func.sdc $(TOP_HANDOFF)/rme_top.scan_shift.sdc: $(TOP_HANDOFF)/rme_top.%.sdc: \
    $(TOP_BUILD)/final/final.odb $(TOP_STAGE_COMMON) constraints/rme_top.%.sdc flow/top/write_sdc.tcl
	@mkdir -p $(@D)
	$(top_env) FLOW_CORNERS=SS FLOW_SDC=constraints/rme_top.$*.sdc FLOW_SDC_OUT=$@ $(PNR) flow/top/write_sdc.tcl \
	  > $(@D)/sdc_$*.log 2>&1 || { tail -30 $(@D)/sdc_$*.log; exit 1; }
	@grep -h '^VIEWS' $(@D)/sdc_$*.log

TOP_HANDOFF_FILES := $(TOP_BUILD)/final/rme_top.gds $(addprefix $(TOP_HANDOFF)/,rme_top.lef rme_top_ss.lib rme_top_tt.lib \
  rme_top_ff.lib rme_top.v rme_top.spef rme_top.func.sdc rme_top.scan_shift.sdc)

.PHONY: cts-top grt-top route-top eco-top final-top flat-top views-top
cts-top: $(TOP_BUILD)/cts/cts.odb
grt-top: $(TOP_BUILD)/grt/grt.odb
route-top: $(TOP_BUILD)/route/routed.odb
eco-top: $(TOP_BUILD)/eco/eco.odb
final-top: $(addprefix $(TOP_BUILD)/final/,final.odb rme_top.gds final.png)
flat-top: $(FLAT_BUILD)/summary.txt
	@test $$(grep -c 'verdict' $<) -eq 4 || { echo "flat-top: a mode or corner gave no verdict"; exit 1; }
	@! grep -q 'verdict FAIL' $< || { echo "flat-top: flat timing fails (see $<)"; exit 1; }
	@echo "flat-top: every mode and corner meets, and the top's mean flop arrival is within 10 ps of the flat mean"
views-top: $(TOP_HANDOFF_FILES)

.PHONY: abstracts-top floorplan-top pdn-top scan-top place-top
abstracts-top: $(TOP_VIEWS)
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn/pdn.odb
scan-top: $(TOP_BUILD)/scan/scan.odb
place-top: $(addprefix $(TOP_BUILD)/place/,placed.odb placed.png)
