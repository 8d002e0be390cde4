BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator

TB_DESIGN ?= designs/tss_top.json
TB_TOP := tss_tb
TB_DIR := $(BUILD)/tb
TB_THREADS ?= 4
TB_TEST ?= workload
TB_ARGS ?=

# kit cells that the RTL instantiates
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TB_CELLS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)

tb_json = $(shell $(PYTHON) -c "import json; d = json.load(open('$(TB_DESIGN)')); print($(1))")
TB_FILES := $(call tb_json,' '.join(d['files'] + d['bench']['files']))
TB_PERIOD := $(call tb_json,d['clocks'][0]['period_ns'])

$(TB_DIR)/files.f: $(TB_DESIGN)
	@mkdir -p $(dir $@)
	@printf '%s\n' $(TB_FILES) > $@

$(TB_DIR)/runs.txt: $(TB_DESIGN)
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"]]' > $@

# the options of the bench check: a binary with timing, unknowns set per variable
$(TB_DIR)/verilator/bench: $(TB_FILES) $(TB_DIR)/files.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps -j $(TB_THREADS) \
	  --Mdir $(TB_DIR)/verilator --top-module $(TB_TOP) -o bench -f $(TB_DIR)/files.f \
	  $(TB_CELLS:%=-v %) \
	  > $(TB_DIR)/verilator.log 2>&1 || { tail -20 $(TB_DIR)/verilator.log; exit 1; }

tb-build: $(TB_DIR)/verilator/bench

# every run of the design file, each with the clock period added last
tb-run: $(TB_DIR)/verilator/bench $(TB_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(TB_DIR)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  $(TB_DIR)/verilator/bench $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 </dev/null; \
	  seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -v '^- \|^FIGURE' $$log | grep -v '^$$' | tail -1 | grep -qx 'BENCH PASS'; then \
	    passed=$$((passed + 1)); printf 'pass  %-60s %6d ms\n' "$$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-60s %6d ms  %s\n' "$$args" $$seconds "$$(grep -m1 'error:\|BENCH FAIL\|%Error' $$log)"; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/      /'; \
	done < $(TB_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The mbist run with address 37 of one staging macro of slice 1 reaching word
# 101 in every session must fail, since its first session expects a pass.
TB_DECODER_FAULT := +decoder_width=128 +decoder_scope0=u_slice1 +decoder_scope1=u_bank2 +decoder_scope2=u_sram_hi \
  +decoder_address=37 +decoder_target=101
tb-mbist-decoder-negative: $(TB_DIR)/verilator/bench
	@$(TB_DIR)/verilator/bench +test=mbist $(TB_DECODER_FAULT) +period_ns=$(TB_PERIOD) \
	  > $(TB_DIR)/run.mbist_decoder.log 2>&1 </dev/null; \
	$(PYTHON) checks/gatesim/verdict.py "bench mbist run with a decoder fault in slice 1 bank 2 upper macro" \
	  --log $(TB_DIR)/run.mbist_decoder.log --status bench=$$? --pass-line "BENCH PASS" \
	  --result $(TB_DIR)/mbist_decoder_negative.txt --expect-failure "mbist_fail is 00010, expected 00000"

# Survivors of the mutants check that a case now catches. Each patch of tests/cases goes to
# a copy of rtl/, and the named run of a bench built on that copy must fail as given.
TB_MUTANTS := ingress_valid_inverted ingress_valid_stuck lookup_forward_row8 kept1_fire_or kept0_fire_or
mutant_run_ingress_valid_inverted := collisions
mutant_fails_ingress_valid_inverted := rdo.*byte .* is .*, expected
mutant_run_ingress_valid_stuck := collisions
mutant_fails_ingress_valid_stuck := 14 merges of bank 0 passed in .* edges, more than 39
mutant_run_lookup_forward_row8 := collisions
mutant_fails_lookup_forward_row8 := rows 256 rows away passed in .* edges, more than 27
mutant_run_kept1_fire_or := isolation
mutant_fails_kept1_fire_or := normal and .* aborted beats of .* after the cut-off, expected 2 and
mutant_run_kept0_fire_or := isolation
mutant_fails_kept0_fire_or := normal and .* aborted beats of .* after the cut-off, expected 2 and

TB_MUTANT_DIR := $(BUILD)/mutants

tb-mutant-%: tests/cases/mutant_%.patch $(TB_DESIGN)
	@rm -rf $(TB_MUTANT_DIR)/$*
	@mkdir -p $(TB_MUTANT_DIR)/$*
	@cp -r rtl $(TB_MUTANT_DIR)/$*/rtl
	@patch -s -p1 -d $(TB_MUTANT_DIR)/$* < $<
	@$(PYTHON) -c 'import json; d = json.load(open("$(TB_DESIGN)")); \
	  d["files"] = ["$(TB_MUTANT_DIR)/$*/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open("$(TB_MUTANT_DIR)/$*/design.json", "w"), indent=1)'
	@$(MAKE) --no-print-directory -f tb/tb.mk BUILD=$(TB_MUTANT_DIR)/$* TB_DESIGN=$(TB_MUTANT_DIR)/$*/design.json \
	  TB_THREADS=$(TB_THREADS) tb-build
	@$(TB_MUTANT_DIR)/$*/tb/verilator/bench +test=$(mutant_run_$*) +period_ns=$(TB_PERIOD) \
	  > $(TB_MUTANT_DIR)/$*/run.log 2>&1 </dev/null; \
	$(PYTHON) checks/gatesim/verdict.py "bench $(mutant_run_$*) run with the mutant $*" \
	  --log $(TB_MUTANT_DIR)/$*/run.log --status bench=$$? --pass-line "BENCH PASS" \
	  --result $(TB_MUTANT_DIR)/$*/result.txt --expect-failure "$(mutant_fails_$*)"

tb-mutants: $(TB_MUTANTS:%=tb-mutant-%)

# The bench on a copy of the RTL whose tss_top takes the parameters of the base
# layout. The enable run must fail there on a doorbell that comes before any
# enabling write, since that top resets QUEUE_ENABLE to 0xF.
TB_BASE_DIR := $(BUILD)/base
TB_BASE_PARAMETERS ?= QUEUE_ENABLE_RESET=15
TB_BASE_FAILS := doorbell .* before any queue was enabled

$(TB_BASE_DIR)/tb/verilator/bench: $(TB_FILES) $(TB_DESIGN)
	@rm -rf $(TB_BASE_DIR)
	@mkdir -p $(TB_BASE_DIR)
	@cp -r rtl $(TB_BASE_DIR)/rtl
	@for parameter in $(TB_BASE_PARAMETERS); do \
	  name=$${parameter%%=*}; value=$${parameter#*=}; \
	  sed -Ei "s/(parameter [^=]*\b$$name = )[^,)]+/\1$$value/" $(TB_BASE_DIR)/rtl/top/tss_top.sv; \
	  grep -q "\b$$name = $$value\b" $(TB_BASE_DIR)/rtl/top/tss_top.sv || { echo "tss_top has no parameter $$name"; exit 1; }; \
	done
	@$(PYTHON) -c 'import json; d = json.load(open("$(TB_DESIGN)")); \
	  d["files"] = ["$(TB_BASE_DIR)/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	  json.dump(d, open("$(TB_BASE_DIR)/design.json", "w"), indent=1)'
	@$(MAKE) --no-print-directory -f tb/tb.mk BUILD=$(TB_BASE_DIR) TB_DESIGN=$(TB_BASE_DIR)/design.json \
	  TB_THREADS=$(TB_THREADS) tb-build

tb-base-build: $(TB_BASE_DIR)/tb/verilator/bench

tb-enable-base-negative: $(TB_BASE_DIR)/tb/verilator/bench
	@$(TB_BASE_DIR)/tb/verilator/bench +test=enable +period_ns=$(TB_PERIOD) \
	  > $(TB_BASE_DIR)/run.enable.log 2>&1 </dev/null; \
	$(PYTHON) checks/gatesim/verdict.py "bench enable run with $(TB_BASE_PARAMETERS)" \
	  --log $(TB_BASE_DIR)/run.enable.log --status bench=$$? --pass-line "BENCH PASS" \
	  --result $(TB_BASE_DIR)/enable_negative.txt --expect-failure "$(TB_BASE_FAILS)"

# One run of the bench on the final netlists of both levels in the four-state
# simulator, with the cell models that checks/gatesim.mk makes and the bench's
# own memory models. The netlists are copied first, so that a flow run cannot
# change them halfway.
TB_GATE_TOP ?= $(BUILD)/tss_top/final.v
TB_GATE_SLICE ?= $(BUILD)/tss_slice/final.v
TB_GATE_DIR := $(BUILD)/tb_gate
TB_GATE_TIMEOUT_S ?= 3600
TB_BENCH_FILES := $(call tb_json,' '.join(d['bench']['files']))

tb-gate:
	@test -n "$(GATESIM_CELLS)" || { echo "tb-gate takes its cell models from checks/gatesim.mk: run it through the Makefile"; exit 1; }
	@$(MAKE) --no-print-directory $(GATESIM_CELLS)/cells.f
	@rm -rf $(TB_GATE_DIR) && mkdir -p $(TB_GATE_DIR)
	@cp $(TB_GATE_TOP) $(TB_GATE_DIR)/tss_top.v && cp $(TB_GATE_SLICE) $(TB_GATE_DIR)/tss_slice.v
	@printf '%s\n' $(TB_BENCH_FILES) $(TB_GATE_DIR)/tss_top.v $(TB_GATE_DIR)/tss_slice.v > $(TB_GATE_DIR)/files.f
	@cat $(GATESIM_CELLS)/cells.f >> $(TB_GATE_DIR)/files.f
	@start=$$(date +%s); \
	timeout $(TB_GATE_TIMEOUT_S) $(call gatesim_command,$(TB_TOP),$(TB_GATE_DIR)/files.f) \
	  +test=$(TB_TEST) $(TB_ARGS) +period_ns=$(TB_PERIOD) > $(TB_GATE_DIR)/run.$(TB_TEST).log 2>&1 </dev/null; \
	status=$$?; echo "gate-level run of $(TB_TEST): $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) checks/gatesim/verdict.py "bench $(TB_TEST) run on the final netlists" \
	  --log $(TB_GATE_DIR)/run.$(TB_TEST).log --status simulation=$$status --pass-line "BENCH PASS" \
	  --result $(TB_GATE_DIR)/result.$(TB_TEST).txt \
	  --input $(TB_GATE_TOP)=$(TB_GATE_DIR)/tss_top.v --input $(TB_GATE_SLICE)=$(TB_GATE_DIR)/tss_slice.v

tb-one: $(TB_DIR)/verilator/bench
	$(TB_DIR)/verilator/bench +test=$(TB_TEST) $(TB_ARGS) +period_ns=$(TB_PERIOD)

# the same bench in the four-state simulator; tools/ names its command and the
# option that gives the top module
tb-sim: $(TB_DIR)/files.f
	@test -n "$(sim_command)" -a -n "$(sim_top)" || { echo "tools/ must define sim_command and sim_top"; exit 1; }
	$(sim_command) $(sim_top) $(TB_TOP) $(SIM_FLAGS) -f $(TB_DIR)/files.f $(TB_CELLS:%=-v %) \
	  +test=$(TB_TEST) $(TB_ARGS) +period_ns=$(TB_PERIOD) > $(TB_DIR)/sim.$(TB_TEST).log 2>&1; \
	  status=$$?; grep -v warning $(TB_DIR)/sim.$(TB_TEST).log | tail -5; exit $$status

.PHONY: tb-build tb-run tb-one tb-sim tb-mbist-decoder-negative tb-mutants tb-base-build tb-enable-base-negative tb-gate
