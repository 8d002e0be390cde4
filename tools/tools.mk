SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

NUM_CORES ?= 8
comma := ,
SYNTH_EFFORT ?= medium
SYNTH_LATE_DERATE ?= 1.10

# signoff's SDC procedures lie beside its program
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

# synthesis
synth_command = $(SYNTH_TOOL) --run-record $(1)/logs/synth.record.json tools/synth.tcl

# place and route
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit $(1)
FLOW_HOOKS_DIR := tools/hooks

# simulation
SIM := $(SIM_TOOL)
sim_command = $(SIM_TOOL) sim
sim_top := --top

# equivalence of the placed netlist with the RTL; the checker refuses paths
# through a link and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down
EQUIV_BUDGET_S ?= 900
EQUIV_STAGE ?= 3_place
EQUIV_RESET_CYCLES ?= 4
equiv_dir = $(realpath $(BUILD))/$(1)/equiv

equiv-%: place-%
	rm -rf $(call equiv_dir,$*) && mkdir -p $(call equiv_dir,$*)/in
	$(SYNTH_TOOL) ref --top $* $(foreach lib,$(SLOW_LIBS) $($*_MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$($*_BLACKBOXES),--blackbox $(box)) --remove-port scan_out --threads $(NUM_CORES) \
	  --findings $(call equiv_dir,$*)/in/ref.findings -o $(call equiv_dir,$*)/in/ref.v $($*_RTL) \
	  > $(BUILD)/$*/logs/equiv_ref.log 2>&1
	$(PYTHON) tools/equiv_netlist.py $(BUILD)/$*/$(EQUIV_STAGE).v $(call equiv_dir,$*)/in/net.v --remove-port scan_out
	cp -r $(BUILD)/$*/synth_stages $(call equiv_dir,$*)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $($*_MACRO_LIBS),'$(abspath $(lib))'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$($*_EQUIV_CLOCKS)]" \
	  "constants: {scan_en: 0$($*_EQUIV_CONSTANTS)}" \
	  "reset: {$($*_EQUIV_RESET)}" \
	  "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	  "$(if $(word 2,$($*_EQUIV_CLOCKS)),control_rule: off)" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  > $(call equiv_dir,$*)/job.yaml
	cd $(call equiv_dir,$*) && $(EQUIV_TOOL) --config job.yaml > ../logs/equiv.log 2>&1; \
	  status=$$?; tail -5 ../logs/equiv.log; exit $$status

# the tools come with the machine and are not installed by the project
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

tool_versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool_versions check-tools
