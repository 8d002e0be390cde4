SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

NUM_CORES ?= 8
SYNTH_EFFORT ?= medium
SYNTH_LATE_DERATE ?= 1.10

# signoff's SDC helper lies beside its program
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

# synthesis
synth_command = $(SYNTH_TOOL) --run-record $(1)/logs/synth.record.json tools/synth.tcl

# place and route
pnr_command = $(PNR_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit $(1)
FLOW_HOOKS_DIR := tools/hooks

# simulation
SIM := $(SIM_TOOL)
sim_command = $(SIM_TOOL) sim

# equivalence
EQUIV_BUDGET_S ?= 900
equiv_reference = $(SYNTH_TOOL) ref
equiv_command = $(EQUIV_TOOL) --config $(1)

tool_versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool_versions
