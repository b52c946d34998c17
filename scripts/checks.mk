# Clock and utilization checks of the routed layout
# Needs the layout variables of flow/flow.mk (FLOW_OUT, MACRO_VIEWS and the exported settings).

.PHONY: check-clocks check-utilization

# Layout under check, as DEF
# The final layout's own extracted parasitics are taken by default. Any other layout gets
# parasitics estimated from its placement unless CHECK_SPEF_SLOW and CHECK_SPEF_FAST are given.
CHECK_LAYOUT ?= $(FLOW_OUT)/final.def
CHECK_FLOORPLAN ?= $(FLOW_OUT)/1_floorplan.def
ifeq ($(CHECK_LAYOUT),$(FLOW_OUT)/final.def)
CHECK_SPEF_SLOW ?= $(FLOW_OUT)/11_eco_slow.spef
CHECK_SPEF_FAST ?= $(FLOW_OUT)/11_eco_fast.spef
endif
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
CHECK_SPEF_TYPICAL ?=
CHECK_GUIDES ?=

check-clocks: $(CHECK_LAYOUT) $(CHECK_SPEF_SLOW) $(CHECK_SPEF_FAST) $(MACRO_VIEW_FILES)
	CHECK_DEF=$(CHECK_LAYOUT) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
		CHECK_SPEF_TYPICAL=$(CHECK_SPEF_TYPICAL) CHECK_GUIDES=$(CHECK_GUIDES) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_clocks.tcl

check-utilization: $(CHECK_LAYOUT) $(MACRO_VIEW_FILES)
	CHECK_DEF=$(CHECK_LAYOUT) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/check_utilization.tcl
