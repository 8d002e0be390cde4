METRICS_BUILD := $(BUILD)/checks_metrics
METRICS_NEGATIVE := $(METRICS_BUILD)/negative
metrics_script = $(PYTHON) checks/metrics/$(1).py

# the top is checked on its placed netlist and DEF until it is routed (TOP_STAGE=3_place)
TOP_STAGE ?= final
SLICE_STAGE ?= final
SLICE_LEF ?= $(BUILD)/tss_slice/tss_slice.lef
metrics_lefs = $(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(SLICE_LEF)

# clamp structure
CLAMP_NETLIST ?= $(BUILD)/tss_top/$(TOP_STAGE).v
CLAMP_UPF ?= upf/tss_top.upf
CLAMP_GATE ?= $(tss_top_SCAN_OUT_GATE)
CLAMP_BYPASS_PIN ?= u_slice3/upd_valid
clamp_check = $(call metrics_script,clamps) $(1) --top tss_top --lef $(metrics_lefs) --upf $(CLAMP_UPF) \
  --gate $(CLAMP_GATE) --result $(2)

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

.PHONY: check-clamps check-clamps-negative
