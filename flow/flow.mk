# Layout stages, from the synthesized netlist to GDS and the hand-off views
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
# Set here, not taken from the environment: a nested make for the other revision would
# otherwise inherit the first revision's folder, which the sign-off configuration does not name.
MACRO_VIEWS := $(FLOW_OUT)/macros
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MEMORIES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export FLOW_OUT REVISION FLOW_THREADS FLOW_NETLIST FLOW_SDC MACRO_VIEWS

FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl
MACRO_VIEW_FILES := $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory).lef $(MACRO_VIEWS)/$(memory).lib)

.PHONY: floorplan place picture check-floorplan check-floorplan-final power-sources compare-pins route final gds views layout-picture

floorplan: $(FLOW_OUT)/2_power.odb
place: $(FLOW_OUT)/6_detail_place.odb
picture: $(FLOW_OUT)/placed.png
route: $(FLOW_OUT)/10_fill.odb
final: $(FLOW_OUT)/final.def
gds: $(FLOW_OUT)/final.gds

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
	@grep -E "^(floorplan|power|scan|spares|change|place|flow):" $(FLOW_OUT)/$(1).log || true
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(FLOW_NETLIST) $(FLOW_SDC) constraints/mdu_common.sdc))
$(eval $(call flow_stage,2_power,power,$(FLOW_OUT)/1_floorplan.odb))
$(eval $(call flow_stage,3_scan_swap,scan_swap,$(FLOW_OUT)/2_power.odb))
$(eval $(call flow_stage,4_global_place,global_place,$(FLOW_OUT)/3_scan_swap.odb))
$(eval $(call flow_stage,5_scan_stitch,scan_stitch,$(FLOW_OUT)/4_global_place.odb flow/spares.tcl))
$(eval $(call flow_stage,6_detail_place,detail_place,$(FLOW_OUT)/5_scan_stitch.odb))

$(FLOW_OUT)/6_detail_place.v: $(FLOW_OUT)/6_detail_place.odb

# Clock tree, routing and fill
ROUTE_SCRIPTS := flow/routing.tcl flow/antenna_check.tcl $(LAYOUT_HOOKS)

$(eval $(call flow_stage,7_clock_tree,clock_tree,$(FLOW_OUT)/6_detail_place.odb $(ROUTE_SCRIPTS) $(FLOW_SDC) constraints/mdu_common.sdc))
$(eval $(call flow_stage,8_global_route,global_route,$(FLOW_OUT)/7_clock_tree.odb $(ROUTE_SCRIPTS)))
$(eval $(call flow_stage,9_detail_route,detail_route,$(FLOW_OUT)/8_global_route.odb $(ROUTE_SCRIPTS)))
$(eval $(call flow_stage,10_fill,fill,$(FLOW_OUT)/9_detail_route.odb $(ROUTE_SCRIPTS)))

# Parasitics of a routed stage at the slow and fast corners, with its timing report
$(FLOW_OUT)/%_slow.spef $(FLOW_OUT)/%_fast.spef &: $(FLOW_OUT)/%.odb flow/extract.tcl $(ROUTE_SCRIPTS)
	@echo "layout: parasitics of $*, log in $(FLOW_OUT)/$*_extract.log"
	@EXTRACT_STAGE=$* $(PNR_RUN) flow/extract.tcl > $(FLOW_OUT)/$*_extract.log 2>&1 \
		|| { tail -30 $(FLOW_OUT)/$*_extract.log; exit 1; }
	@grep -E "^flow:" $(FLOW_OUT)/$*_extract.log || true

# Timing repair on the routed design, from its extracted parasitics
# A second round mends what the first one's new wires break, from their own extracted parasitics
$(FLOW_OUT)/11_eco.odb: export ECO_FROM = 10_fill
$(FLOW_OUT)/11_eco.odb: export ECO_STAGE = 11_eco
$(eval $(call flow_stage,11_eco,eco,$(FLOW_OUT)/10_fill.odb $(FLOW_OUT)/10_fill_slow.spef $(FLOW_OUT)/10_fill_fast.spef $(ROUTE_SCRIPTS)))
$(FLOW_OUT)/12_eco.odb: export ECO_FROM = 11_eco
$(FLOW_OUT)/12_eco.odb: export ECO_STAGE = 12_eco
$(eval $(call flow_stage,12_eco,eco,$(FLOW_OUT)/11_eco.odb $(FLOW_OUT)/11_eco_slow.spef $(FLOW_OUT)/11_eco_fast.spef $(ROUTE_SCRIPTS)))

# Final database, DEF and netlist
FINAL_STAGE ?= 12_eco
$(FLOW_OUT)/final.def: $(FLOW_OUT)/$(FINAL_STAGE).odb
	cp $(FLOW_OUT)/$(FINAL_STAGE).odb $(FLOW_OUT)/final.odb
	cp $(FLOW_OUT)/$(FINAL_STAGE).v $(FLOW_OUT)/final.v
	cp $(FLOW_OUT)/$(FINAL_STAGE).def $@

# Parasitics of the final database at the slow and fast corners, which the clock check reads.
# The whole sign-off builds them before its sign-off runs, since a release run's planted fault
# of the clock check copies them and cannot build them.
.PHONY: final-spef
final-spef: $(FLOW_OUT)/$(FINAL_STAGE)_slow.spef $(FLOW_OUT)/$(FINAL_STAGE)_fast.spef

# GDS streamed from the final DEF with the cells' and memories' layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach memory,$(MEMORIES),$(SRAM_VIEWS)/gds/$(memory).gds)

$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/stream_gds.py
	@echo "layout: GDS of $(FLOW_DESIGN), log in $(FLOW_OUT)/gds.log"
	@$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(FLOW_OUT)/final.def --lyt $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) $(CELL_LEF) $(foreach memory,$(MEMORIES),$(MACRO_VIEWS)/$(memory).lef) \
		--gds $(CELL_GDS) $(SRAM_GDS) --out $@ > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	@grep -E "^gds:" $(FLOW_OUT)/gds.log

# Hand-off views: abstract, timing models and parasitics by corner, netlists, constraints and GDS
VIEWS_DIR ?= $(FLOW_OUT)/views
MODEL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(VIEWS_DIR)/$(FLOW_DESIGN).lef $(VIEWS_DIR)/$(FLOW_DESIGN).gds \
	$(VIEWS_DIR)/$(FLOW_DESIGN).v $(VIEWS_DIR)/$(FLOW_DESIGN)_pg.v \
	$(VIEWS_DIR)/$(FLOW_DESIGN)_func.sdc $(VIEWS_DIR)/$(FLOW_DESIGN)_shift.sdc \
	$(foreach corner,$(MODEL_CORNERS),$(VIEWS_DIR)/$(FLOW_DESIGN)_$(corner).lib) \
	$(foreach parasitics,slow typical fast,$(VIEWS_DIR)/$(FLOW_DESIGN)_$(parasitics).spef)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(FLOW_DESIGN).lef: $(FLOW_OUT)/final.def flow/abstract.tcl
	@mkdir -p $(@D)
	@VIEW_FILE=$@ $(PNR_RUN) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	@echo "views: $@"

# Timing model of one corner and the parasitics it was written from
define view_model
$(VIEWS_DIR)/$(FLOW_DESIGN)_$(1).lib $(VIEWS_DIR)/$(FLOW_DESIGN)_$(2).spef &: $(FLOW_OUT)/final.def flow/timing_model.tcl \
		$(ROUTE_SCRIPTS) $(FLOW_SDC) constraints/mdu_common.sdc
	@mkdir -p $(VIEWS_DIR)
	@MODEL_CORNER=$(1) VIEW_FILE=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(1).lib VIEW_SPEF=$(VIEWS_DIR)/$(FLOW_DESIGN)_$(2).spef \
		$(PNR_RUN) flow/timing_model.tcl > $(VIEWS_DIR)/model_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/model_$(1).log; exit 1; }
	@echo "views: $(VIEWS_DIR)/$(FLOW_DESIGN)_$(1).lib, $(VIEWS_DIR)/$(FLOW_DESIGN)_$(2).spef"
endef
$(eval $(call view_model,ss_100C_1v60,slow))
$(eval $(call view_model,tt_025C_1v80,typical))
$(eval $(call view_model,ff_n40C_1v95,fast))

$(VIEWS_DIR)/$(FLOW_DESIGN).v: $(FLOW_OUT)/final.def
	@mkdir -p $(@D)
	cp $(FLOW_OUT)/final.v $@

$(VIEWS_DIR)/$(FLOW_DESIGN)_pg.v: $(FLOW_OUT)/final.def flow/netlist.tcl
	@mkdir -p $(@D)
	@VIEW_FILE=$@ $(PNR_RUN) flow/netlist.tcl > $(VIEWS_DIR)/netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/netlist.log; exit 1; }
	@echo "views: $@"

$(VIEWS_DIR)/$(FLOW_DESIGN).gds: $(FLOW_OUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(FLOW_DESIGN)_%.sdc: constraints/mdu_%.sdc constraints/mdu_common.sdc $(FLOW_OUT)/final.def flow/write_constraints.tcl $(ROUTE_SCRIPTS)
	@mkdir -p $(@D)
	@CONSTRAINTS=$< VIEW_FILE=$@ $(PNR_RUN) flow/write_constraints.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	@echo "views: $@"

# Picture of the routed layout for the documents
layout-picture: doc/$(FLOW_DESIGN)_layout.png

doc/$(FLOW_DESIGN)_layout.png: $(FLOW_OUT)/final.gds flow/layout_picture.py
	$(KLAYOUT_PYTHON) flow/layout_picture.py --gds $(FLOW_OUT)/final.gds --out $@

# Picture of the placed layout
$(FLOW_OUT)/placed.png: $(FLOW_OUT)/6_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_OUT)/6_detail_place.def PICTURE=$@ \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	@echo "layout: picture in $@"

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_OUT)/6_detail_place.odb
	CHECK_FLOORPLAN_DEF=$(FLOW_OUT)/1_floorplan.def CHECK_DEF=$(FLOW_OUT)/6_detail_place.def CHECK_ANCHORS=$(FLOW_OUT)/spare_anchors.txt \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The same targets held against the final layout
check-floorplan-final: $(FLOW_OUT)/final.def
	CHECK_FLOORPLAN_DEF=$(FLOW_OUT)/1_floorplan.def CHECK_DEF=$(FLOW_OUT)/final.def CHECK_ANCHORS=$(FLOW_OUT)/spare_anchors.txt \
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
