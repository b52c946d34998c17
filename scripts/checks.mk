# Clock and utilization checks of the routed layout
# Needs the layout variables of flow/flow.mk (FLOW_OUT, MACRO_VIEWS and the exported settings).

.PHONY: check-clocks check-utilization

# Layout under check, as DEF
# The final layout's own extracted parasitics are taken by default. Any other layout gets
# parasitics estimated from its placement unless CHECK_SPEF_SLOW and CHECK_SPEF_FAST are given.
CHECK_LAYOUT ?= $(FLOW_OUT)/final.def
CHECK_FLOORPLAN ?= $(FLOW_OUT)/1_floorplan.def
ifeq ($(CHECK_LAYOUT),$(FLOW_OUT)/final.def)
CHECK_SPEF_SLOW ?= $(FLOW_OUT)/$(FINAL_STAGE)_slow.spef
CHECK_SPEF_FAST ?= $(FLOW_OUT)/$(FINAL_STAGE)_fast.spef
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

# Hand-off views of the final layout
# The abstract is held to the layout, and each corner's timing model to the flat layout at that
# corner, with the same constraints and the parasitics that the model was written from. The
# models are read by the static timer alone, in a wrapper with the block's ports.
CHECK_VIEWS_OUT ?= $(VIEWS_DIR)/check

.PHONY: check-views

check-views:
	@mkdir -p $(CHECK_VIEWS_OUT)
	@failed=0; \
	CHECK_SIDE=abstract CHECK_ABSTRACT=$(VIEWS_DIR)/$(FLOW_DESIGN).lef CHECK_DEF=$(FLOW_OUT)/final.def \
		$(PNR_RUN) scripts/check_views.tcl > $(CHECK_VIEWS_OUT)/abstract.log 2>&1 || failed=1; \
	grep '^views:' $(CHECK_VIEWS_OUT)/abstract.log; \
	for pair in ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast; do \
		corner=$${pair%%:*}; \
		export CHECK_CORNER=$$corner CHECK_MODEL=$(VIEWS_DIR)/$(FLOW_DESIGN)_$$corner.lib \
			CHECK_SPEF=$(VIEWS_DIR)/$(FLOW_DESIGN)_$${pair##*:}.spef CHECK_DEF=$(FLOW_OUT)/final.def \
			CHECK_ARCS=$(CHECK_VIEWS_OUT)/$$corner.arcs; \
		rm -f $(CHECK_VIEWS_OUT)/$$corner.* $(CHECK_VIEWS_OUT)/*_$$corner.log; \
		CHECK_SIDE=model sta -no_init -no_splash -exit scripts/check_views.tcl > $(CHECK_VIEWS_OUT)/model_$$corner.log 2>&1 \
			&& CHECK_SIDE=flat $(PNR_RUN) scripts/check_views.tcl > $(CHECK_VIEWS_OUT)/flat_$$corner.log 2>&1 \
			|| failed=1; \
		cat $(CHECK_VIEWS_OUT)/model_$$corner.log $(CHECK_VIEWS_OUT)/flat_$$corner.log 2>/dev/null | grep '^views:'; \
	done; \
	if [ $$failed = 0 ]; then echo "views: PASS"; else echo "views: FAIL"; exit 1; fi
