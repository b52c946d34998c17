# Scan shift through every chain of a layout netlist, in the four-state simulator
# The chain lengths come from the stitching stage's report; the testbench fails when a chain
# does not return its input exactly its length later, or gives an unknown bit.

SCAN_NETLIST ?= $(FLOW_OUT)/6_detail_place.v
SCAN_CHAINS ?= $(FLOW_OUT)/scan_chains.txt
SCAN_OUT ?= $(FLOW_OUT)/scan_sim
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: scan-sim

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_OUT)
	@echo "scan: shifting through the chains of $(SCAN_NETLIST)"
	@lengths=$$(awk '$$1 == "chain" {printf "+length%s=%s ", $$2, $$3}' $(SCAN_CHAINS)); \
	[ -n "$$lengths" ] || { echo "scan: FAIL, no chains in $(SCAN_CHAINS)"; exit 1; }; \
	$(SIM) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify +define+FUNCTIONAL +define+UNIT_DELAY= \
		$(CELL_MODELS) tb/models/*.v $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv $$lengths \
		> $(SCAN_OUT)/scan.log 2>&1 || { tail -20 $(SCAN_OUT)/scan.log; echo "scan: FAIL, the simulator stopped"; exit 1; }
	@grep '^scan: chain' $(SCAN_OUT)/scan.log
	@if grep -q '^SCAN PASS$$' $(SCAN_OUT)/scan.log && ! grep -q '^SCAN FAIL' $(SCAN_OUT)/scan.log; then \
		echo "scan: PASS"; \
	else \
		grep '^SCAN FAIL' $(SCAN_OUT)/scan.log; echo "scan: FAIL"; exit 1; \
	fi
