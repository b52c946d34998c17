# Layout stages, from the synthesized netlist to the placed design
# Needs the tool variables of tools/tools.mk (PNR_RUN, SYNTH_OUT, TOP).

REVISION ?= r1
ifeq ($(REVISION),r2)
FLOW_DESIGN := mdu_r2
else
FLOW_DESIGN := mdu
endif
FLOW_OUT ?= build/$(FLOW_DESIGN)
FLOW_THREADS ?= 4
FLOW_NETLIST ?= $(SYNTH_OUT)/$(TOP).v
FLOW_SDC ?= constraints/mdu_func.sdc
MACRO_VIEWS ?= $(FLOW_OUT)/macros
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MEMORIES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export FLOW_OUT REVISION FLOW_THREADS FLOW_NETLIST FLOW_SDC MACRO_VIEWS

FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl
MACRO_VIEW_FILES := $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory).lef $(MACRO_VIEWS)/$(memory).lib)

.PHONY: floorplan place picture check-floorplan power-sources compare-pins

floorplan: $(FLOW_OUT)/2_power.odb
place: $(FLOW_OUT)/6_detail_place.odb
picture: $(FLOW_OUT)/placed.png

# Run-time copies of the memory views
# The LEF pins get an antenna gate area, which the kit's views lack, so that the router
# protects the nets into them. The Liberty loses the 0.04 ns slew limit of the address and
# mask pins, which no cell meets and which stops repair; the constraints hold those pins instead.
$(MACRO_VIEWS)/%.lef: $(SRAM_VIEWS)/lef/%.lef
	@mkdir -p $(@D)
	awk '{print} /DIRECTION INPUT/{print "      ANTENNAGATEAREA 0.06 ;"}' $< > $@

$(MACRO_VIEWS)/%.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Stages
# Each reads the database of the one before and writes its own database and DEF.
define flow_stage
$(FLOW_OUT)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_SCRIPTS) $(MACRO_VIEW_FILES)
	@mkdir -p $(FLOW_OUT)
	@echo "layout: $(1), log in $(FLOW_OUT)/$(1).log"
	@$(PNR_RUN) flow/$(2).tcl > $(FLOW_OUT)/$(1).log 2>&1 || { tail -30 $(FLOW_OUT)/$(1).log; exit 1; }
	@grep -E "^(floorplan|power|scan|place|flow):" $(FLOW_OUT)/$(1).log || true
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_NETLIST) $(FLOW_SDC) constraints/mdu_common.sdc))
$(eval $(call flow_stage,2_power,power,$(FLOW_OUT)/1_floorplan.odb))
$(eval $(call flow_stage,3_scan_swap,scan_swap,$(FLOW_OUT)/2_power.odb))
$(eval $(call flow_stage,4_global_place,global_place,$(FLOW_OUT)/3_scan_swap.odb))
$(eval $(call flow_stage,5_scan_stitch,scan_stitch,$(FLOW_OUT)/4_global_place.odb))
$(eval $(call flow_stage,6_detail_place,detail_place,$(FLOW_OUT)/5_scan_stitch.odb))

$(FLOW_OUT)/6_detail_place.v: $(FLOW_OUT)/6_detail_place.odb

# Picture of the placed layout
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/6_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/6_detail_place.def PICTURE=$@ \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	@echo "layout: picture in $@"

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_OUT)/6_detail_place.odb
	CHECK_FLOORPLAN_DEF=$(FLOW_OUT)/1_floorplan.def CHECK_DEF=$(FLOW_OUT)/6_detail_place.def \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Feed points of the drop analysis, from the strap ends of the power stage
# Run it again, and commit the result, whenever the outline changes.
power-sources: $(FLOW_OUT)/2_power.odb
	tclsh flow/power_sources.tcl $(FLOW_OUT)/supply_pins.txt signoff/$(FLOW_DESIGN).power.toml

# Kept pins of the two revisions
PINS_FIRST ?= build/mdu/6_detail_place.def
PINS_SECOND ?= build/mdu_r2/6_detail_place.def

compare-pins:
	tclsh scripts/compare_pins.tcl $(PINS_FIRST) $(PINS_SECOND)
