# LAYOUT FLOW
# Each stage reads the previous stage's database and writes its own under
# build/LEVEL/STAGE, so a change reruns the flow from the stage it touches.
FLOW_LEVELS := rme_bank rme_link
FLOW_SDC_PARTS := constraints/rme_grade.sdc constraints/rme_margins.sdc constraints/rme_ports.sdc
FLOW_MACRO_rme_bank := fakeram_256x64
FLOW_MACRO_rme_link := fakeregfile_128x64

# A layout repeats exactly only at the thread count that built it, so each
# level keeps its own count whatever PNR_THREADS is.
FLOW_THREADS_rme_bank ?= 4
FLOW_THREADS_rme_link ?= 8
FLOW_THREADS_rme_top ?= 8

# Repair bars the cells that synthesis bars, so that the two never drift apart.
flow_env = FLOW_LEVEL=$(1) FLOW_PLATFORM=$(ASAP7) FLOW_DIR=flow FLOW_BUILD=$(BUILD)/$(1) \
  FLOW_THREADS=$(FLOW_THREADS_$(1)) FLOW_NETLIST=$(BUILD)/$(1)/synth/synth.v FLOW_SDC=constraints/$(1).func.sdc \
  FLOW_DONT_USE='$(SYNTH_DONT_USE)' FLOW_HOOKS=tools/pnr_hooks.tcl

# $(1) level, $(2) stage, $(3) log
flow_run = $(call flow_env,$(1)) $(PNR) flow/$(2).tcl > $(3) 2>&1 || { tail -30 $(3); exit 1; }; \
  grep -h '^STAGE' $(3)

define layout_flow
$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/synth/synth.v flow/common.tcl flow/$(1)/settings.tcl \
    flow/floorplan.tcl flow/pins.tcl flow/$(1)/macros.tcl flow/$(1)/pin_order.txt
	@mkdir -p $$(@D)
	$$(call flow_run,$(1),floorplan,$$(@D)/floorplan.log)

$(BUILD)/$(1)/pdn/pdn.odb: $(BUILD)/$(1)/floorplan/floorplan.odb flow/common.tcl flow/$(1)/settings.tcl flow/pdn.tcl
	@mkdir -p $$(@D)
	$$(call flow_run,$(1),pdn,$$(@D)/pdn.log)

$(BUILD)/$(1)/scan/scan.odb: $(BUILD)/$(1)/pdn/pdn.odb flow/common.tcl flow/$(1)/settings.tcl flow/scan.tcl
	@mkdir -p $$(@D)
	$$(call flow_run,$(1),scan,$$(@D)/scan.log)

$(BUILD)/$(1)/place/placed.odb: $(BUILD)/$(1)/scan/scan.odb flow/common.tcl flow/$(1)/settings.tcl \
    flow/place.tcl flow/scan_stitch.tcl constraints/$(1).func.sdc $(FLOW_SDC_PARTS)
	@mkdir -p $$(@D)
	$$(call flow_run,$(1),place,$$(@D)/place.log)

$(BUILD)/$(1)/place/placed.png: $(BUILD)/$(1)/place/placed.odb flow/picture.tcl
	$(call flow_env,$(1)) FLOW_DEF=$(BUILD)/$(1)/place/placed.def FLOW_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/place/picture.log; exit 1; }

# Floorplan, scan and Vt checks on the placed design.
$(BUILD)/$(1)/place/checks.txt: $(BUILD)/$(1)/place/placed.odb scripts/check_floorplan.py scripts/check_slvt.py
	python3 scripts/check_floorplan.py --settings flow/$(1)/settings.tcl --pin-order flow/$(1)/pin_order.txt \
	  --floorplan $(BUILD)/$(1)/scan/scan.def --placed $(BUILD)/$(1)/place/placed.def \
	  --netlist $(BUILD)/$(1)/place/placed.v --top $(1) \
	  --lef $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ASAP7)/lef/$(FLOW_MACRO_$(1)).lef > $$@.new
	python3 scripts/check_slvt.py $(BUILD)/$(1)/place/placed.def >> $$@.new
	mv $$@.new $$@
	@cat $$@
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_flow,$(level))))

# AFTER PLACEMENT
# Stages from the clock tree on time SS and FF together.
FLOW_TIMED_CORNERS := SS FF
FLOW_VIEW_CORNERS := SS TT FF
FLOW_CELL_LEFS := $(foreach flavour,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach flavour,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit ships the SRAM and register-file macros with no layout.
FLOW_GDS_EMPTY := fake(ram|regfile)_.*
FLOW_STAGE_COMMON = flow/common.tcl flow/$(1)/settings.tcl constraints/$(1).func.sdc $(FLOW_SDC_PARTS)

# $(1) level, $(2) stage, $(3) log, $(4) more variables
flow_run_after = $(call flow_env,$(1)) FLOW_CORNERS='$(FLOW_TIMED_CORNERS)' $(4) $(PNR) flow/$(2).tcl > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }; grep -h -E '^(STAGE|CTS|TIMING|REPAIR|VIEWS|ELECTRICAL)' $(3)

define layout_after_place
$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/place/placed.odb $(call FLOW_STAGE_COMMON,$(1)) flow/cts.tcl flow/clock_report.tcl
	@mkdir -p $$(@D)
	$$(call flow_run_after,$(1),cts,$$(@D)/cts.log)

$(BUILD)/$(1)/grt/grt.odb: $(BUILD)/$(1)/cts/cts.odb $(call FLOW_STAGE_COMMON,$(1)) flow/grt.tcl flow/clock_report.tcl
	@mkdir -p $$(@D)
	$$(call flow_run_after,$(1),grt,$$(@D)/grt.log)

$(BUILD)/$(1)/route/routed.odb: $(BUILD)/$(1)/grt/grt.odb flow/common.tcl flow/$(1)/settings.tcl flow/route.tcl
	@mkdir -p $$(@D)
	$$(call flow_run_after,$(1),route,$$(@D)/route.log)

$(BUILD)/$(1)/eco/eco.odb: $(BUILD)/$(1)/route/routed.odb $(call FLOW_STAGE_COMMON,$(1)) flow/eco.tcl tools/pnr_hooks.tcl
	@mkdir -p $$(@D)
	$$(call flow_run_after,$(1),eco,$$(@D)/eco.log)

$(BUILD)/$(1)/final/final.odb: $(BUILD)/$(1)/eco/eco.odb $(call FLOW_STAGE_COMMON,$(1)) flow/final.tcl flow/clock_report.tcl
	@mkdir -p $$(@D)
	$$(call flow_run_after,$(1),final,$$(@D)/final.log)

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/final.odb scripts/def_to_gds.py
	$(KLAYOUT) -zz -r scripts/def_to_gds.py -rd def=$(BUILD)/$(1)/final/final.def -rd top=$(1) \
	  -rd tech=$(ASAP7)/KLayout/asap7.lyt -rd tech_lef=$(TECH_LEF) -rd lefs='$(FLOW_CELL_LEFS) $(ASAP7)/lef/$(FLOW_MACRO_$(1)).lef' -rd cells='$(FLOW_CELL_GDS)' \
	  -rd allow_empty='$(FLOW_GDS_EMPTY)' -rd out=$$@.new > $(BUILD)/$(1)/final/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/gds.log; exit 1; }
	@grep -E '^(note|wrote)' $(BUILD)/$(1)/final/gds.log
	mv $$@.new $$@

$(BUILD)/$(1)/final/final.png: $(BUILD)/$(1)/final/final.odb flow/picture.tcl
	$(call flow_env,$(1)) FLOW_DEF=$(BUILD)/$(1)/final/final.def FLOW_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) flow/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/final/picture.log; exit 1; }

# Hand-off views: one session a corner, from the SDC without port drivers.
$(BUILD)/$(1)/abstract/$(1)_ss.lib: $(BUILD)/$(1)/final/final.odb $(call FLOW_STAGE_COMMON,$(1)) flow/views.tcl
	@mkdir -p $$(@D)
	$$(foreach corner,$(FLOW_VIEW_CORNERS),\
	  $$(call flow_run_after,$(1),views,$$(@D)/views_$$(corner).log,FLOW_CORNERS=$$(corner) SDC_NO_DRIVERS=1) &&) true
	cp $(BUILD)/$(1)/final/final.v $(BUILD)/$(1)/abstract/$(1).v
	cp $(BUILD)/$(1)/final/$(1).spef $(BUILD)/$(1)/abstract/$(1).spef

# Hand-off constraints: one session a mode, with the port drivers.
$(BUILD)/$(1)/abstract/$(1).func.sdc $(BUILD)/$(1)/abstract/$(1).scan_shift.sdc: \
    $(BUILD)/$(1)/abstract/$(1).%.sdc: $(BUILD)/$(1)/final/final.odb $(call FLOW_STAGE_COMMON,$(1)) \
    constraints/$(1).%.sdc flow/write_sdc.tcl
	@mkdir -p $$(@D)
	$$(call flow_run_after,$(1),write_sdc,$$(@D)/sdc_$$*.log,FLOW_CORNERS=SS FLOW_SDC=constraints/$(1).$$*.sdc FLOW_SDC_OUT=$$@)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call layout_after_place,$(level))))

# Everything a partition hands to the top and to an integrator.
handoff_files = $(addprefix $(BUILD)/$(1)/,final/$(1).gds abstract/$(1).lef abstract/$(1)_ss.lib abstract/$(1)_tt.lib \
  abstract/$(1)_ff.lib abstract/$(1).v abstract/$(1).spef abstract/$(1).func.sdc abstract/$(1).scan_shift.sdc)
$(foreach level,$(FLOW_LEVELS),$(foreach file,tt ff,$(eval $(BUILD)/$(level)/abstract/$(level)_$(file).lib: $(BUILD)/$(level)/abstract/$(level)_ss.lib ;)))
$(foreach level,$(FLOW_LEVELS),$(foreach file,lef v spef,$(eval $(BUILD)/$(level)/abstract/$(level).$(file): $(BUILD)/$(level)/abstract/$(level)_ss.lib ;)))

.PHONY: floorplan-bank floorplan-link place-bank place-link
floorplan-bank: $(BUILD)/rme_bank/floorplan/floorplan.odb
floorplan-link: $(BUILD)/rme_link/floorplan/floorplan.odb
place-bank: $(addprefix $(BUILD)/rme_bank/place/,placed.odb placed.png checks.txt)
place-link: $(addprefix $(BUILD)/rme_link/place/,placed.odb placed.png checks.txt)

.PHONY: cts-bank cts-link grt-bank grt-link route-bank route-link eco-bank eco-link final-bank final-link views-bank views-link
cts-bank: $(BUILD)/rme_bank/cts/cts.odb
cts-link: $(BUILD)/rme_link/cts/cts.odb
grt-bank: $(BUILD)/rme_bank/grt/grt.odb
grt-link: $(BUILD)/rme_link/grt/grt.odb
route-bank: $(BUILD)/rme_bank/route/routed.odb
route-link: $(BUILD)/rme_link/route/routed.odb
eco-bank: $(BUILD)/rme_bank/eco/eco.odb
eco-link: $(BUILD)/rme_link/eco/eco.odb
final-bank: $(addprefix $(BUILD)/rme_bank/final/,final.odb rme_bank.gds final.png)
final-link: $(addprefix $(BUILD)/rme_link/final/,final.odb rme_link.gds final.png)
views-bank: $(BUILD)/rme_bank/abstract/rme_bank_ss.lib
views-link: $(BUILD)/rme_link/abstract/rme_link_ss.lib


# The top's stages, which read the partitions' databases as abstracts.
ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
endif
