# Macroblock mode decision unit

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Layout folder of the revision, named here because the includes use it in their rules
REVISION ?= r1
ifeq ($(REVISION),r2)
FLOW_OUT ?= build/mdu_r2
else
FLOW_OUT ?= build/mdu
endif

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tools/scan.mk
include scripts/checks.mk

SIGNOFF_OUT ?= build/signoff
JOBS ?= 4

.PHONY: help test model-check cases bench functional lanes early early-r2 revision-r2 ci-layout

help:
	@echo "make test          what CI runs: model, testbench, coverage, mutants, layout to placement, equivalence, early sign-off"
	@echo "                   and the workload at the lane counts that are not laid out"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make bench         the testbench runs on the RTL"
	@echo "make sim           the testbench runs in the four-state simulator with the RTL's assertions"
	@echo "make lanes         record intervals: the workload at the lane counts that are not laid out,"
	@echo "                   the interval cases at 2, 4 and 8 lanes, and 250 random cases at 8 lanes"
	@echo "make lanes-random  record intervals over random P pictures; RANDOM_LANES (8), SEED, COUNT"
	@echo "                   and RTL_DIR (rtl) set the lane count, the cases and the RTL"
	@echo "make synth-lanes   cell counts at 2, 4 and 8 lanes"
	@echo "make check-netlist BASE=COMMIT   the laid-out netlist against that of a base commit, byte for byte"
	@echo "make place         synthesis and the layout stages through detailed placement"
	@echo "make picture       picture of the placed layout"
	@echo "make views         hand-off views of the final layout (REVISION=r2 for the second revision)"
	@echo "make check-views   the abstract against the layout, and each timing model against flat timing"
	@echo "make signoff       both revisions to GDS, the whole sign-off of each and the project's own checks"

# Everything CI runs
test: model-check functional sim ci-layout lanes
	@echo "test: all steps passed"

# Reference model self-test and the committed cases against their generator
model-check:
	python3 model/check_model.py
	python3 model/gen_cases.py --check

cases:
	python3 model/gen_cases.py

# Testbench, coverage and mutants on the RTL
bench:
	signoff run signoff/mdu.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

functional:
	signoff run signoff/mdu.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(SIGNOFF_OUT)/functional

# Record intervals against 2560 / L + 80
lanes:
	BUILD_DIR=build/lanes tests/run_lanes.sh
	SEED=1 COUNT=250 BUILD_DIR=build/lanes_random tests/run_random_intervals.sh 8

# Record intervals over other random P pictures, lane counts or RTL
.PHONY: lanes-random
RANDOM_LANES ?= 8
SEED ?= 1
COUNT ?= 250

lanes-random:
	SEED=$(SEED) COUNT=$(COUNT) BUILD_DIR=build/random_intervals \
		$(if $(RTL_DIR),RTL_DIR=$(RTL_DIR)) $(if $(BENCH),BENCH=$(BENCH)) \
		tests/run_random_intervals.sh $(RANDOM_LANES)

# Laid-out netlist against that of a base commit
.PHONY: check-netlist
BASE ?=

check-netlist:
	BUILD_DIR=build/netlist_check scripts/check_netlist.sh $(BASE)

# Both revisions through placement, the floorplan checks, equivalence and the early sign-off
ci-layout: synth place check-floorplan scan-sim equiv revision-r2 compare-pins
	$(MAKE) early early-r2 -j 2

revision-r2:
	$(MAKE) place check-floorplan REVISION=r2 FLOW_OUT=build/mdu_r2

early:
	signoff run signoff/mdu.toml --early build/mdu/6_detail_place.def -j 2 --out $(SIGNOFF_OUT)/early

early-r2:
	signoff run signoff/mdu_r2.toml --early build/mdu_r2/6_detail_place.def -j 2 --out $(SIGNOFF_OUT)/early_r2

# Whole sign-off, from a clean checkout to GDS, with the project's own checks
# Both revisions are laid out side by side, then each is signed off in turn. Every step runs even
# when an earlier one fails; the failed steps are listed at the end. RECORD=r1 or RECORD=r2 records
# that level's figures in runs/signoff.csv. RELEASE=1 applies the release bars to both levels:
# nothing may be open, the own checks' faults must be caught, and the figures are compared with
# the recorded ones, so a recording run of the same layouts comes first; given RECORD as well, the
# release run records its own figures.
.PHONY: signoff signoff-level compare-pins-final
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed_steps.txt

signoff:
	@mkdir -p $(SIGNOFF_OUT) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) synth
	-$(MAKE) -j 2 signoff-layout-r1 signoff-layout-r2
	-$(MAKE) signoff-level SIGNOFF_RECORD=$(if $(filter r1,$(RECORD)),--record)
	-$(MAKE) signoff-level REVISION=r2 FLOW_OUT=build/mdu_r2 SIGNOFF_RECORD=$(if $(filter r2,$(RECORD)),--record)
	$(MAKE) compare-pins-final || echo "compare-pins-final" >> $(SIGNOFF_FAILED)
	$(MAKE) sim || echo "sim" >> $(SIGNOFF_FAILED)
	$(MAKE) lanes || echo "lanes" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every step passed"

# Layouts side by side, ahead of the sign-off runs, which go one at a time
.PHONY: signoff-layout-r1 signoff-layout-r2
signoff-layout-r1:
	$(MAKE) final final-spef gds views || echo "mdu: layout" >> $(SIGNOFF_FAILED)

signoff-layout-r2:
	$(MAKE) final final-spef gds views REVISION=r2 FLOW_OUT=build/mdu_r2 || echo "mdu_r2: layout" >> $(SIGNOFF_FAILED)

signoff-level:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) final final-spef gds views || { echo "$(notdir $(FLOW_OUT)): layout" >> $(SIGNOFF_FAILED); exit 1; }
	signoff run signoff/$(notdir $(FLOW_OUT)).toml -j 8 $(if $(RELEASE),--release) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(notdir $(FLOW_OUT)) \
		|| echo "$(notdir $(FLOW_OUT)): signoff" >> $(SIGNOFF_FAILED)
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_OUT)/final.v || echo "$(notdir $(FLOW_OUT)): scan-sim" >> $(SIGNOFF_FAILED)
	$(MAKE) check-clocks || echo "$(notdir $(FLOW_OUT)): check-clocks" >> $(SIGNOFF_FAILED)
	$(MAKE) check-utilization || echo "$(notdir $(FLOW_OUT)): check-utilization" >> $(SIGNOFF_FAILED)
	$(MAKE) check-floorplan-final || echo "$(notdir $(FLOW_OUT)): check-floorplan-final" >> $(SIGNOFF_FAILED)
	$(MAKE) check-views || echo "$(notdir $(FLOW_OUT)): check-views" >> $(SIGNOFF_FAILED)

PINS_FINAL_FIRST ?= build/mdu/final.def
PINS_FINAL_SECOND ?= build/mdu_r2/final.def

compare-pins-final:
	$(MAKE) compare-pins PINS_FIRST=$(PINS_FINAL_FIRST) PINS_SECOND=$(PINS_FINAL_SECOND)
