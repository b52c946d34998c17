# Tools of the flow: synthesis, place and route, simulation and equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Runs a layout stage script and leaves; the stage scripts use OpenROAD's commands only
PNR_RUN = $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Options of the router's own, which the stages from the clock tree on take where given
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

comma := ,
empty :=
space := $(empty) $(empty)

# Synthesis
TOP ?= mdu
LANES ?= 2
SYNTH_OUT ?= build/mdu/synth
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/mdu_func.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
RTL_FILES ?= $(shell python3 -c 'import json, glob; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')

SKY130_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIBS := $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(SRAM_DIR)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
MACRO_LEFS := $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SYNTH_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*

SYNTH_ENV = TOP=$(TOP) LANES=$(1) SYNTH_OUT=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) RTL_FILES="$(RTL_FILES)" \
	SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)"

.PHONY: synth synth-lanes equiv

synth: $(SYNTH_OUT)/$(TOP).v

$(SYNTH_OUT)/$(TOP).v: $(RTL_FILES) $(SYNTH_SDC) constraints/mdu_common.sdc tools/synth.tcl design.json
	@mkdir -p $(SYNTH_OUT)
	@echo "synthesis: LANES=$(LANES), $(words $(RTL_FILES)) files, log in $(SYNTH_OUT)/synth.log"
	@$(call SYNTH_ENV,$(LANES),$(SYNTH_OUT)) $(SYNTH) tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-040|synthesis:" $(SYNTH_OUT)/synth.log

# Cell counts at every lane count
synth-lanes:
	@for lanes in 2 4 8; do \
		mkdir -p $(SYNTH_OUT)/lanes_$$lanes; \
		echo "synthesis: LANES=$$lanes"; \
		$(call SYNTH_ENV,$$lanes,$(SYNTH_OUT)/lanes_$$lanes) $(SYNTH) tools/synth.tcl \
			> $(SYNTH_OUT)/lanes_$$lanes/synth.log 2>&1 || { tail -30 $(SYNTH_OUT)/lanes_$$lanes/synth.log; exit 1; }; \
		grep FLOW-040 $(SYNTH_OUT)/lanes_$$lanes/synth.log; \
	done

# Equivalence of the last netlist of the layout flow with the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
EQUIV_NETLIST ?= $(FLOW_OUT)/6_detail_place.v
EQUIV_DIR ?= $(FLOW_OUT)/equiv
EQUIV_WALL ?= 3600

equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from the RTL at LANES=$(LANES)"
	$(SYNTH) ref --top $(TOP) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIB) $(MACRO_LIBS)) \
		--remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(SYNTH_OUT)/stages $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(SYNTH_THREADS)"; } > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	cd $$(readlink -f $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

# Equivalence of two synthesized netlists register by register, such as the frozen netlist and one
# synthesized from changed RTL. Both are copied below the resolved folder, as for equiv.
EQUIV_GOLDEN ?= build/synth_old/$(TOP).v
EQUIV_CANDIDATE ?= $(SYNTH_OUT)/$(TOP).v
EQUIV_PAIR_DIR ?= build/equiv_netlists

.PHONY: equiv-netlists

equiv-netlists: $(EQUIV_GOLDEN) $(EQUIV_CANDIDATE)
	@mkdir -p $(EQUIV_PAIR_DIR)/in
	cp $(EQUIV_GOLDEN) $(EQUIV_PAIR_DIR)/in/golden.v
	cp $(EQUIV_CANDIDATE) $(EQUIV_PAIR_DIR)/in/candidate.v
	{ echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'pclk']"; \
	  echo "control_rule: off"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "threads: $(SYNTH_THREADS)"; } > $(EQUIV_PAIR_DIR)/job.yaml
	@echo "equivalence: $(EQUIV_CANDIDATE) against $(EQUIV_GOLDEN), register by register"
	cd $$(readlink -f $(EQUIV_PAIR_DIR)) && $(EQUIV) --config job.yaml
