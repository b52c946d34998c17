# Testbench runs in the four-state simulator, with the RTL's assertions on
# Every run of the bench in DESIGN_JSON (design.json, or the change's eco/design.json with its
# RTL_FILES), at the laid-out lane count. The simulator stops with a non-zero code on a failed
# assertion or $error, and the testbench fails on an unknown value at any output after reset.

SIM_OUT ?= build/sim
SIM_SEED ?= 1
DESIGN_JSON ?= design.json
SIM_RUNS = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

.PHONY: sim

sim:
	@mkdir -p $(SIM_OUT)
	@{ for file in $(RTL_FILES) tb/models/*.v tb/cells/*.v; do echo $$file; done; \
	   echo +incdir+tb; echo tb/mdu_tb.sv; } > $(SIM_OUT)/files.f
	@failed=0; passed=0; \
	for run in $(SIM_RUNS); do \
		args=$$(echo $$run | tr ',' ' '); \
		log=$(SIM_OUT)/$$(echo $$run | tr -c 'A-Za-z0-9=_.\n' '_').log; \
		if $(SIM) sim -f $(SIM_OUT)/files.f --top mdu_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
			$$args +period_ns=13.333 > $$log 2>&1 && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "sim: $$args: PASS"; passed=$$((passed + 1)); \
		else \
			echo "sim: $$args: FAIL, see $$log"; grep -m 3 -i "error\|fail" $$log; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
