HANDOFF := $(BUILD)/handoff
HANDOFF_RUNS := $(BUILD)/signoff
HANDOFF_SPEF_CORNERS := SS FF
HANDOFF_TOP_IR := $(METRICS_BUILD)/ir_slices

# views of a level, each with the stage, run or commit that it comes from
handoff_view = --view $(1)=$(2)@$(3)
handoff_layout = $(foreach kind,gds def v,\
  $(call handoff_view,$(1)/$(1).$(kind),$(call level_dir,$(1))/final.$(kind),stage:$(call level_dir,$(1))/stamps/6_final))
handoff_spef = $(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(call handoff_view,$(1)/$(1)_$(corner).spef,$(2)/$(1)/parasitics/$(corner).spef,run:$(1)))
handoff_sdc = $(foreach mode,$($(1)_MODES),$(call handoff_view,$(1)/$(call mode_sdc,$(1),$(mode)),$(call mode_sdc,$(1),$(mode)),commit))
handoff_pins = $(call handoff_view,$(1)/$(1)_pin_order.csv,flow/pin_order/$(1).csv,commit)
handoff_ir = $(foreach rail,$(3),$(call handoff_view,$(1)/ir/$(1)_$(rail).png,$(2)/$(1)_$(rail).png,drawn:$(1):$(4)))

slice_views_stage = stage:$(call level_dir,tss_slice)/stamps/6_views
handoff_views = $(foreach level,$(LEVELS),$(call handoff_layout,$(level)) $(call handoff_spef,$(level),$(HANDOFF_RUNS)) \
    $(call handoff_sdc,$(level)) $(call handoff_pins,$(level))) \
  $(call handoff_view,tss_slice/tss_slice.lef,$(call level_dir,tss_slice)/tss_slice.lef,$(slice_views_stage)) \
  $(foreach corner,$(VIEW_CORNERS),\
    $(call handoff_view,tss_slice/tss_slice_$(corner).lib,$(call level_dir,tss_slice)/tss_slice_$(corner).lib,$(slice_views_stage))) \
  $(call handoff_view,tss_top/tss_top.upf,upf/tss_top.upf,commit) \
  $(call handoff_ir,tss_slice,$(METRICS_BUILD)/ir_maps,VDD VSS,ir-maps) \
  $(call handoff_ir,tss_top,$(HANDOFF_TOP_IR),VDD VDD_SW VSS,check-ir-top)

# $(1) folder of the hand-off, $(2) folder of the sign-off runs
handoff_gather = $(PYTHON) handoff/gather.py --out $(1) --bench tb \
  $(foreach level,$(LEVELS),--run $(level)=$(2)/$(level) \
    --final $(level)=$(call level_dir,$(level))/final.gds --final $(level)=$(call level_dir,$(level))/final.def) \
  $(handoff_views)

# The hand-off is gathered from the final layouts and the last whole sign-off
# run of each level. A view that is missing, or that its run did not read,
# fails the target and leaves no hand-off folder.
handoff: final-tss_top abstract-tss_slice check-pin-order check-clamps check-sw-off ir-maps check-ir-top
	@$(call handoff_gather,$(HANDOFF),$(HANDOFF_RUNS))

# a copy of the slice's run whose record of the GDS differs from the final
# GDS must be refused, and leave no hand-off folder
HANDOFF_NEGATIVE := $(BUILD)/handoff_negative
handoff-negative:
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/runs/tss_slice
	@ln -s $(abspath $(HANDOFF_RUNS)/tss_slice/parasitics) $(HANDOFF_NEGATIVE)/runs/tss_slice/parasitics
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"][sys.argv[2]] = "0" * 64; json.dump(report, open(sys.argv[3], "w"))' \
	  $(HANDOFF_RUNS)/tss_slice/report.json $(call level_dir,tss_slice)/final.gds $(HANDOFF_NEGATIVE)/runs/tss_slice/report.json
	@if $(PYTHON) handoff/gather.py --out $(HANDOFF_NEGATIVE)/handoff --bench tb --run tss_slice=$(HANDOFF_NEGATIVE)/runs/tss_slice \
	    --final tss_slice=$(call level_dir,tss_slice)/final.gds $(call handoff_layout,tss_slice) \
	    $(call handoff_spef,tss_slice,$(HANDOFF_NEGATIVE)/runs) > $(HANDOFF_NEGATIVE)/gather.txt; then \
	  echo "handoff negative: FAIL, views newer than the run were gathered"; exit 1; fi
	@grep -E "FAIL tss_slice: the sign-off run read another $(call level_dir,tss_slice)/final.gds" $(HANDOFF_NEGATIVE)/gather.txt \
	  || { echo "handoff negative: FAIL, the run was refused for another reason"; cat $(HANDOFF_NEGATIVE)/gather.txt; exit 1; }
	@test ! -e $(HANDOFF_NEGATIVE)/handoff || { echo "handoff negative: FAIL, a hand-off folder was left"; exit 1; }
	@echo "handoff negative: PASS, a run that read another slice GDS is refused"

.PHONY: handoff handoff-negative
