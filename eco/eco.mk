# Release 1.1: the fixed-quantizer change, applied to a copy of the RTL and, in metal only,
# to each revision's routed base

ECO_DIR ?= build/eco
ECO_RTL_STAMP := $(ECO_DIR)/rtl/.patched
ECO_PATCH := eco/fixed_quantizer.patch

.PHONY: eco-rtl functional-eco bench-eco

eco-rtl: $(ECO_RTL_STAMP)

# Copy the base RTL and apply the change
$(ECO_RTL_STAMP): $(wildcard rtl/*.v) $(ECO_PATCH)
	rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -s -p1 -d $(ECO_DIR) < $(ECO_PATCH)
	@touch $@
	@echo "change: RTL of Release 1.1 in $(ECO_DIR)/rtl"

# Testbench, coverage and mutants on the changed RTL
bench-eco: $(ECO_RTL_STAMP)
	signoff run signoff/mdu_eco.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench_eco

functional-eco: $(ECO_RTL_STAMP)
	signoff run signoff/mdu_eco.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/functional_eco

# Synthesis of the changed RTL, the reference of the changed layouts' equivalence
ECO_SYNTH_OUT ?= $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: $(ECO_RTL_STAMP)
	$(MAKE) synth SYNTH_OUT=$(ECO_SYNTH_OUT) RTL_FILES="$(sort $(wildcard $(ECO_DIR)/rtl/*.v))"

# Change in metal on the routed base
# The base's final database is the start; the floorplan and the scan chains' record come with it
# for the checks. The stage rewires spares, reserved chains and revision ties, and routes the
# nets that it touched again, and nothing else.
ifeq ($(CHANGE),1)
$(FLOW_OUT)/12_base.odb: $(CHANGE_BASE)/final.def
	@mkdir -p $(FLOW_OUT)
	cp $(CHANGE_BASE)/final.odb $@
	cp $(CHANGE_BASE)/final.def $(FLOW_OUT)/12_base.def
	cp $(CHANGE_BASE)/1_floorplan.def $(CHANGE_BASE)/scan_chains.txt $(CHANGE_BASE)/outline.tcl $(FLOW_OUT)/

$(eval $(call flow_stage,13_change,metal_change,$(FLOW_OUT)/12_base.odb $(ROUTE_SCRIPTS)))
endif

.PHONY: change change-r1 change-r2

change: $(FLOW_OUT)/final.def

change-r1:
	$(MAKE) final final-spef gds views CHANGE=1 REVISION=r1 CHANGE_BASE=build/mdu FLOW_OUT=build/mdu_eco

change-r2:
	$(MAKE) final final-spef gds views CHANGE=1 REVISION=r2 CHANGE_BASE=build/mdu_r2 FLOW_OUT=build/mdu_r2_eco

# Four-state runs of the changed design's bench
.PHONY: sim-eco

sim-eco: $(ECO_RTL_STAMP)
	$(MAKE) sim DESIGN_JSON=eco/design.json RTL_FILES="$(sort $(wildcard $(ECO_DIR)/rtl/*.v))" SIM_OUT=build/sim_eco

# Nets of the change with their lengths and worst slacks, for the run record
.PHONY: change-report
CHANGE_REPORT ?= $(FLOW_OUT)/change_nets_report.txt

change-report: $(FLOW_OUT)/13_change_slow.spef $(FLOW_OUT)/13_change_fast.spef flow/change_report.tcl
	@CHANGE_REPORT=$(CHANGE_REPORT) $(PNR_RUN) flow/change_report.tcl > $(FLOW_OUT)/change_report.log 2>&1 \
		|| { tail -20 $(FLOW_OUT)/change_report.log; exit 1; }
	@grep "^change:" $(FLOW_OUT)/change_report.log
