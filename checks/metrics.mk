METRICS_BUILD := $(BUILD)/checks_metrics
METRICS_NEGATIVE := $(METRICS_BUILD)/negative
metrics_script = $(PYTHON) checks/metrics/$(1).py

# the top is checked on its placed netlist and DEF until it is routed (METRICS_TOP_STAGE=3_place)
METRICS_TOP_STAGE ?= final
METRICS_SLICE_STAGE ?= final
metrics_top_dir = $(if $(filter final,$(METRICS_TOP_STAGE)),$(call released_dir,tss_top),$(BUILD)/tss_top)
METRICS_SLICE_LEF ?= $(BUILD)/tss_slice/tss_slice.lef
metrics_lefs = $(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(METRICS_SLICE_LEF)

# clamp structure
CLAMP_NETLIST ?= $(metrics_top_dir)/$(METRICS_TOP_STAGE).v
CLAMP_UPF ?= upf/tss_top.upf
CLAMP_LAYOUT ?= $(metrics_top_dir)/$(METRICS_TOP_STAGE).def
CLAMP_GATE ?= $(tss_top_SCAN_OUT_GATE)
CLAMP_BYPASS_PIN ?= u_slice3/upd_valid
clamp_check = $(call metrics_script,clamps) $(1) --top tss_top --lef $(metrics_lefs) --upf $(or $(3),$(CLAMP_UPF)) \
  --layout $(CLAMP_LAYOUT) --gate $(CLAMP_GATE) --result $(2)

check-clamps:
	@$(call clamp_check,$(CLAMP_NETLIST),$(METRICS_BUILD)/clamps.txt)

check-clamps-negative:
	@mkdir -p $(METRICS_NEGATIVE)
	@$(call metrics_script,mutate) bypass-clamp $(CLAMP_NETLIST) $(METRICS_NEGATIVE)/clamp_bypassed.v \
	  --pin $(CLAMP_BYPASS_PIN) --lef $(metrics_lefs) --upf $(CLAMP_UPF)
	@if $(call clamp_check,$(METRICS_NEGATIVE)/clamp_bypassed.v,$(METRICS_NEGATIVE)/clamps.txt) > /dev/null; then \
	  echo "clamps negative: FAIL, the netlist with a bypassed clamp passed"; exit 1; fi
	@grep -E "FAIL $(CLAMP_BYPASS_PIN) meets .* unclamped$$" $(METRICS_NEGATIVE)/clamps.txt \
	  || { echo "clamps negative: FAIL, the bypass of $(CLAMP_BYPASS_PIN) was not named"; exit 1; }
	@echo "clamps negative: PASS, the bypassed clamp of $(CLAMP_BYPASS_PIN) fails the check"

# utilization, channels and threshold share
UTILIZATION_DEF ?= $(BUILD)/tss_slice/$(METRICS_SLICE_STAGE).def
UTILIZATION_TARGET ?= 54
UTILIZATION_TOLERANCE ?= 3
CHANNEL_DEF ?= $(metrics_top_dir)/$(METRICS_TOP_STAGE).def
CHANNEL_LIMIT ?= 10
CHANNEL_MOVE ?= u_slice2 4.0
SLVT_NETLISTS ?= $(BUILD)/tss_slice/$(METRICS_SLICE_STAGE).v $(metrics_top_dir)/$(METRICS_TOP_STAGE).v
SLVT_LIMIT ?= 35
SLVT_SWAP_SHARE ?= 0.4

utilization_check = $(call metrics_script,utilization) $(1) --lef $(metrics_lefs) \
  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE) --result $(2)
channel_check = $(call metrics_script,channels) $(1) --lef $(metrics_lefs) --master tss_slice --count 4 \
  --limit $(CHANNEL_LIMIT) --result $(2)
slvt_check = $(call metrics_script,slvt_share) $(1) --lef $(metrics_lefs) --limit $(SLVT_LIMIT) --result $(2)

check-metrics:
	@status=0; \
	$(call utilization_check,$(UTILIZATION_DEF),$(METRICS_BUILD)/utilization.txt) || status=1; \
	$(call channel_check,$(CHANNEL_DEF),$(METRICS_BUILD)/channels.txt) || status=1; \
	$(call slvt_check,$(SLVT_NETLISTS),$(METRICS_BUILD)/slvt.txt) || status=1; \
	cat $(METRICS_BUILD)/utilization.txt $(METRICS_BUILD)/channels.txt $(METRICS_BUILD)/slvt.txt \
	  > $(METRICS_BUILD)/metrics.txt; \
	exit $$status

# each negative copy must fail its own check, for the reason given
metrics_expect_failure = if $(1) > /dev/null; then echo "metrics negative: FAIL, $(3) passed"; exit 1; fi; \
  grep -E "$(2)" $(4) || { echo "metrics negative: FAIL, $(3) failed for another reason"; exit 1; }

check-metrics-negative:
	@mkdir -p $(METRICS_NEGATIVE)
	@$(call metrics_script,mutate) shrink-rows $(UTILIZATION_DEF) $(METRICS_NEGATIVE)/rows_shrunk.def --factor 0.8
	@$(call metrics_expect_failure,$(call utilization_check,$(METRICS_NEGATIVE)/rows_shrunk.def,$(METRICS_NEGATIVE)/utilization.txt),\
	  FAIL utilization .* points from,the slice with a smaller core,$(METRICS_NEGATIVE)/utilization.txt)
	@$(call metrics_script,mutate) move-instance $(CHANNEL_DEF) $(METRICS_NEGATIVE)/slice_moved.def \
	  --instance $(word 1,$(CHANNEL_MOVE)) --dx $(word 2,$(CHANNEL_MOVE)) --lef $(metrics_lefs)
	@$(call metrics_expect_failure,$(call channel_check,$(METRICS_NEGATIVE)/slice_moved.def,$(METRICS_NEGATIVE)/channels.txt),\
	  FAIL channel .* to $(word 1,$(CHANNEL_MOVE)) is .* over,the top with a slice moved apart,$(METRICS_NEGATIVE)/channels.txt)
	@$(call metrics_script,mutate) swap-threshold $(word 1,$(SLVT_NETLISTS)) $(METRICS_NEGATIVE)/slvt_swapped.v \
	  --share $(SLVT_SWAP_SHARE)
	@$(call metrics_expect_failure,$(call slvt_check,$(METRICS_NEGATIVE)/slvt_swapped.v $(wordlist 2,9,$(SLVT_NETLISTS)),$(METRICS_NEGATIVE)/slvt.txt),\
	  FAIL tss_slice: SLVT share .* over,the slice with cells swapped to SLVT,$(METRICS_NEGATIVE)/slvt.txt)
	@echo "metrics negative: PASS, each mutated copy fails its check"

# maps of the static drop from sign-off's own ir output
IR_RUNS ?= tss_slice=$(BUILD)/signoff/tss_slice tss_top=$(BUILD)/signoff/tss_top
IR_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

ir-maps:
	@status=0; \
	$(foreach run,$(IR_RUNS),$(IR_PYTHON) checks/metrics/ir_maps.py $(subst =, ,$(run)) \
	  --lef $(metrics_lefs) --out $(METRICS_BUILD)/ir_maps || status=1;) \
	exit $$status

# the top's drop at its own cells, from sign-off's ir output, where the ir
# check puts each hardened slice's power on one node
IR_TOP_RUN ?= $(BUILD)/signoff/tss_top
IR_TOP_LIMIT_PCT ?= 2.0
ir_cells = $(PYTHON) checks/metrics/ir_cells.py $(1) --nets VDD=0.7 VDD_SW=0.7 VSS=0 \
  --blocks u_slice0 u_slice1 u_slice2 u_slice3 --limit-pct $(2) --supply 0.7

check-ir-cells:
	@$(call ir_cells,$(IR_TOP_RUN),$(IR_TOP_LIMIT_PCT))

# the same run against a limit under its figure
check-ir-cells-negative:
	@if $(call ir_cells,$(IR_TOP_RUN),0.5) > $(METRICS_BUILD)/ir_cells_negative.txt; then \
	  echo "ir cells negative: FAIL, a 0.5% limit passed"; exit 1; \
	else echo "ir cells negative: PASS, a 0.5% limit fails"; fi

# the top's drop with each slice drawing its current over its M7 straps, as
# much at each point as its own run passed there; the grid is solved in the
# open tool that sign-off's ir check runs, with that check's resistances and
# bumps, and lumped slices give the check's own voltages back
IR_SLICE_RUN ?= $(BUILD)/signoff/tss_slice
IR_TOP_BUILD := $(METRICS_BUILD)/ir_top
IR_TOP_THREADS ?= 4
IR_TARGET_PCT ?= 3.0
IR_PEAK_FACTOR ?= 1.25
IR_AGREEMENT_PCT ?= 0.01
IR_PARTS_JOBS ?= 3
ir_top = $(PYTHON) checks/metrics/ir_top.py

$(IR_TOP_BUILD)/%/solved: checks/metrics/ir_top.py checks/metrics/ir_top.tcl $(IR_TOP_RUN)/report.json \
  $(IR_SLICE_RUN)/report.json
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(ir_top) prepare $(IR_TOP_RUN) --config $(call signoff_config,tss_top) --block tss_slice=$(IR_SLICE_RUN) \
	  $(if $(filter spread,$*),--slice-run $(IR_SLICE_RUN)) --data $(@D)/data.tcl
	@IR_LEFS='$(metrics_lefs)' IR_DEF=$(IR_TOP_RUN)/layout/final.def IR_DATA=$(@D)/data.tcl IR_OUT=$(@D) \
	  openroad -no_init -no_splash -threads $(IR_TOP_THREADS) -exit checks/metrics/ir_top.tcl > $(@D)/solve.log 2>&1 \
	  || { tail -5 $(@D)/solve.log; exit 1; }
	@grep -E "Net  |Percentage" $(@D)/solve.log
	@touch $@

ir_top_judge = $(IR_PYTHON) checks/metrics/ir_top.py judge $(IR_TOP_RUN) --config $(call signoff_config,tss_top) \
  --slice-run $(IR_SLICE_RUN) --block tss_slice=$(IR_SLICE_RUN) --voltages $(IR_TOP_BUILD)/spread \
  --target-pct $(IR_TARGET_PCT) \
  --peak-factor $(IR_PEAK_FACTOR) --blocks u_slice0 u_slice1 u_slice2 u_slice3

check-ir-top: $(IR_TOP_BUILD)/spread/solved
	@$(ir_top_judge) --result $(METRICS_BUILD)/ir_top.txt --maps $(METRICS_BUILD)/ir_slices --lef $(metrics_lefs)

# the same voltages against a limit of 0.1% at the top and 0.5% in all
check-ir-top-negative: $(IR_TOP_BUILD)/spread/solved
	@if $(ir_top_judge) --limit-pct 0.1 --target-pct 0.5 > $(METRICS_BUILD)/ir_top_negative.txt; then \
	  echo "ir top negative: FAIL, a 0.1% limit passed"; exit 1; fi
	@grep -q "top .*(limit 0.1%): MISSED" $(METRICS_BUILD)/ir_top_negative.txt \
	  || { echo "ir top negative: FAIL, the check failed for another reason"; exit 1; }
	@echo "ir top negative: PASS, a 0.1% limit fails"

# with each slice on one node, as sign-off draws it, the solver must give
# sign-off's own voltages back
check-ir-top-agreement: $(IR_TOP_BUILD)/lumped/solved
	@$(ir_top) compare $(IR_TOP_RUN) --voltages $(IR_TOP_BUILD)/lumped --tolerance-pct $(IR_AGREEMENT_PCT) \
	  > $(METRICS_BUILD)/ir_top_agreement.txt; status=$$?; cat $(METRICS_BUILD)/ir_top_agreement.txt; exit $$status

# spacing at short M8 and M9 edges over the whole top, since the drc deck
# reads a sample of windows and misses some gaps at short edges; the slices
# hold no M8 or M9
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
SHORT_EDGE_GDS ?= $(call released_dir,tss_top)/final.gds
short_edges = $(LAYOUT_PYTHON) checks/metrics/short_edges.py $(1) --require M8 M9 --result $(2)

check-short-edges:
	@$(call short_edges,$(SHORT_EDGE_GDS),$(METRICS_BUILD)/short_edges.txt)

# a small layout with the strips that pdngen once left at the north edge
check-short-edges-negative:
	@mkdir -p $(METRICS_NEGATIVE)
	@$(LAYOUT_PYTHON) checks/metrics/short_edge_sample.py $(METRICS_NEGATIVE)/short_edge_sample.gds
	@$(call metrics_expect_failure,$(call short_edges,$(METRICS_NEGATIVE)/short_edge_sample.gds,$(METRICS_NEGATIVE)/short_edges.txt),\
	  FAIL M8.S.4 gap of 40 nm,the sample with a 40 nm gap at a 62 nm edge,$(METRICS_NEGATIVE)/short_edges.txt)
	@echo "short edges negative: PASS, the 40 nm gap at a 62 nm M8 edge fails the check"

.PHONY: check-clamps check-clamps-negative check-metrics check-metrics-negative ir-maps check-ir-cells check-ir-cells-negative \
  check-ir-top check-ir-top-negative check-ir-top-agreement check-short-edges check-short-edges-negative

# share of the top's drop held by each layer from M7 up: each in turn taken as
# ideal, with the slices lumped as sign-off draws them and spread as they draw
ir-top-parts: $(IR_TOP_BUILD)/spread/solved $(IR_TOP_BUILD)/lumped/solved
	@$(PYTHON) checks/metrics/ir_parts.py --data lumped $(IR_TOP_BUILD)/lumped/data.tcl \
	  --data spread $(IR_TOP_BUILD)/spread/data.tcl --def-file $(IR_TOP_RUN)/layout/final.def \
	  --lef $(metrics_lefs) --script checks/metrics/ir_top.tcl --threads $(IR_TOP_THREADS) --jobs $(IR_PARTS_JOBS) \
	  --out $(IR_TOP_BUILD)/parts --result $(METRICS_BUILD)/ir_top_parts.txt

.PHONY: ir-top-parts
