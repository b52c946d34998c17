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
