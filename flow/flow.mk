# LAYOUT FLOW
# Each stage reads the previous stage's database and writes its own under
# build/LEVEL/STAGE, so a change reruns the flow from the stage it touches.
FLOW_LEVELS := rme_bank rme_link
FLOW_SDC_PARTS := constraints/rme_margins.sdc constraints/rme_ports.sdc
FLOW_MACRO_rme_bank := fakeram_256x64
FLOW_MACRO_rme_link := fakeregfile_128x64

# Repair bars the cells that synthesis bars, so that the two never drift apart.
flow_env = FLOW_LEVEL=$(1) FLOW_PLATFORM=$(ASAP7) FLOW_DIR=flow FLOW_BUILD=$(BUILD)/$(1) \
  FLOW_THREADS=$(PNR_THREADS) FLOW_NETLIST=$(BUILD)/$(1)/synth/synth.v FLOW_SDC=constraints/$(1).func.sdc \
  FLOW_DONT_USE='$(SYNTH_DONT_USE)'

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

.PHONY: floorplan-bank floorplan-link place-bank place-link
floorplan-bank: $(BUILD)/rme_bank/floorplan/floorplan.odb
floorplan-link: $(BUILD)/rme_link/floorplan/floorplan.odb
place-bank: $(addprefix $(BUILD)/rme_bank/place/,placed.odb placed.png checks.txt)
place-link: $(addprefix $(BUILD)/rme_link/place/,placed.odb placed.png checks.txt)


# The top's stages, which read the partitions' databases as abstracts.
ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
endif
