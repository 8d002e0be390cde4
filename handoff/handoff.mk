HANDOFF := $(BUILD)/handoff
HANDOFF_RUNS ?= $(BUILD)/signoff
HANDOFF_LAYOUTS ?= $(BUILD)
HANDOFF_SPEF_CORNERS := SS FF
HANDOFF_TOP_IR := $(METRICS_BUILD)/ir_slices

# views of a level, each with the stage, run or commit that it comes from
handoff_view = --view $(1)=$(2)@$(3)
handoff_layout = $(foreach kind,gds def v,\
  $(call handoff_view,$(1)/$(1).$(kind),$(call released_dir,$(1))/final.$(kind),stage:$(call released_stage,$(1))))
handoff_spef = $(foreach corner,$(HANDOFF_SPEF_CORNERS),\
  $(call handoff_view,$(1)/$(1)_$(corner).spef,$(2)/$(1)/parasitics/$(corner).spef,run:$(1)))
handoff_sdc_view = $(call handoff_view,$(1)/constraints/$(2),$(HANDOFF_SDC)/$(1)/$(2),stage:$(HANDOFF_SDC)/stamps/$(1))
handoff_sdc = $(foreach mode,$($(1)_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(call handoff_sdc_view,$(1),$(call delivered_sdc,$(1),$(mode),$(corner)))))
handoff_pins = $(call handoff_view,$(1)/$(1)_pin_order.csv,flow/pin_order/$(1).csv,commit)
handoff_ir = $(foreach rail,$(3),$(call handoff_view,$(1)/ir/$(1)_$(rail).png,$(2)/$(1)_$(rail).png,drawn:$(1):$(4)))

slice_views_stage = stage:$(call level_dir,tss_slice)/stamps/6_views
handoff_views = $(foreach level,$(LEVELS),$(call handoff_layout,$(level)) $(call handoff_spef,$(level),$(HANDOFF_RUNS)) \
    $(call handoff_sdc,$(level)) $(call handoff_pins,$(level))) \
  $(call handoff_view,tss_slice/tss_slice.lef,$(call level_dir,tss_slice)/tss_slice.lef,$(slice_views_stage)) \
  $(foreach corner,$(VIEW_CORNERS),\
    $(call handoff_view,tss_slice/tss_slice_$(corner).lib,$(call level_dir,tss_slice)/tss_slice_$(corner).lib,$(slice_views_stage))) \
  $(call handoff_view,tss_top/tss_top.upf,upf/tss_top.upf,commit) \
  $(foreach level,$(LEVELS),$(call handoff_view,$(level)/$(level)_spares.csv,$(call released_dir,$(level))/spares.csv,stage:$(call released_stage,$(level)))) \
  $(call handoff_ir,tss_slice,$(METRICS_BUILD)/ir_maps,VDD VSS,ir-maps) \
  $(call handoff_ir,tss_top,$(HANDOFF_TOP_IR),VDD VDD_SW VSS,check-ir-top)

# $(1) folder of the hand-off, $(2) folder of the sign-off runs
handoff_gather = $(PYTHON) handoff/gather.py --out $(1) --bench tb $(if $(GRADE),--grade $(GRADE)) \
  $(foreach level,$(LEVELS),--run $(level)=$(2)/$(level) \
    --final $(level)=$(call released_dir,$(level))/final.gds --final $(level)=$(call released_dir,$(level))/final.def) \
  $(handoff_views)

# The hand-off is gathered from the final layouts and the last whole sign-off
# run of each level. A view that is missing, or that its run did not read,
# fails the target and leaves no hand-off folder.
handoff: $(call released_target,tss_top) abstract-tss_slice check-pin-order check-clamps check-sw-off ir-maps check-ir-top check-handoff-sdc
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

# Delivered constraints. The port budgets count from the register nearest the
# mean clock arrival, which the project's SDC finds with the sign-off command's
# procedure; each delivered file names that register instead, measured on the
# final layout at its corner, and holds the files that its mode sources.
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_SDC_CORNERS := $(HANDOFF_SPEF_CORNERS)
HANDOFF_SDC_THREADS := 4
delivered_sdc = $(1).$(2).$(3).sdc
handoff_netlist = $(subst $(BUILD)/,$(HANDOFF_LAYOUTS)/,$(call released_dir,$(1)))/final.v
handoff_parasitics = $(HANDOFF_RUNS)/$(1)/parasitics/$(2).spef
handoff_sdc_lefs = $(TECH_LEF) $(SC_LEFS) $(subst $(BUILD)/,$(HANDOFF_LAYOUTS)/,$($(1)_MACRO_LEFS))
# sign-off times with its own copies of the register libraries, which drop the
# condition on the clock gates' falling clock arc; with the kit's copies the
# timer loses the rising clock behind every gate while scan_en is held at 1,
# so the sessions read the run's copies where it holds them
handoff_run_lib = $(or $(wildcard $(HANDOFF_RUNS)/$(1)/liberty$(2)),$(2))
handoff_sdc_libs = $(foreach lib,$(call corner_libs,$(2)),$(call handoff_run_lib,$(1),$(lib))) \
  $(subst _SS.lib,_$(2).lib,$(subst $(BUILD)/,$(HANDOFF_LAYOUTS)/,$($(1)_MACRO_LIBS)))
sdc_tool = openroad -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit
sdc_session = DESIGN=$(1) LEF_FILES='$(call handoff_sdc_lefs,$(1))' LIB_FILES='$(call handoff_sdc_libs,$(1),$(2))' \
  NETLIST=$(call handoff_netlist,$(1)) SPEF=$(call handoff_parasitics,$(1),$(2))

# clock arrivals at every register of each mode and corner, then the files
sdc_arrivals = $(HANDOFF_SDC)/$(1)/arrivals/$(2)_$(3)
handoff-sdc-%:
	@mkdir -p $(HANDOFF_SDC)/stamps
	@$(STAGE) $(HANDOFF_SDC)/stamps/$* \
	  --inputs $(call handoff_netlist,$*) $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_parasitics,$*,$(corner)) \
	    $(call handoff_sdc_libs,$*,$(corner))) $(call handoff_sdc_lefs,$*) $(sdc_inputs) \
	    handoff/sdc.py handoff/sdc_arrivals.tcl \
	  --outputs $(foreach mode,$($*_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	    $(HANDOFF_SDC)/$*/$(call delivered_sdc,$*,$(mode),$(corner)))) -- \
	  "rm -rf $(HANDOFF_SDC)/$* && mkdir -p $(HANDOFF_SDC)/$*/arrivals \
	   $(foreach mode,$($*_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),&& \
	     $(call sdc_session,$*,$(corner)) MODE_SDC=$(call mode_sdc,$*,$(mode)) PROJECT=. \
	     OUT=$(call sdc_arrivals,$*,$(mode),$(corner)).tsv $(sdc_tool) handoff/sdc_arrivals.tcl \
	     > $(call sdc_arrivals,$*,$(mode),$(corner)).log 2>&1)) && \
	   $(PYTHON) handoff/sdc.py --level $* --modes $($*_MODES) --corners $(HANDOFF_SDC_CORNERS) \
	     $(if $(GRADE),--mode-sdc $(foreach mode,$($*_MODES),$(mode)=$(call mode_sdc,$*,$(mode)))) \
	     --arrivals $(HANDOFF_SDC)/$*/arrivals --netlist $(call handoff_netlist,$*) \
	     --spef $(call handoff_parasitics,$*,%) --out $(HANDOFF_SDC)/$*"

# each delivered file in a session that holds no sign-off procedure and
# refuses files outside the delivery; arguments: level, mode, corner,
# delivery, SDC in it, results
sdc_check = { $(call sdc_session,$(1),$(3)) DELIVERY=$(4) SDC=$(5) OUT=$(strip $(6)) \
  $(sdc_tool) handoff/sdc_check.tcl > $(strip $(6)).log 2>&1 || true; }
sdc_comma := ,
sdc_space := $() $()
sdc_levels = $(foreach level,$(LEVELS),--level $(level)=$(subst $(sdc_space),$(sdc_comma),$(strip $($(level)_MODES))))
sdc_signoff = $(foreach level,$(LEVELS),--signoff $(level)=$(HANDOFF_RUNS)/$(level)/report.json)

HANDOFF_SDC_CHECK := $(HANDOFF_SDC)/check
check-handoff-sdc: $(LEVELS:%=handoff-sdc-%)
	@rm -rf $(HANDOFF_SDC_CHECK) && mkdir -p $(LEVELS:%=$(HANDOFF_SDC_CHECK)/%)
	@$(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
	  $(call sdc_check,$(level),$(mode),$(corner),$(HANDOFF_SDC)/$(level),$(call delivered_sdc,$(level),$(mode),$(corner)),\
	    $(HANDOFF_SDC_CHECK)/$(level)/$(mode)_$(corner)) && )))true
	@$(PYTHON) handoff/check_sdc.py $(HANDOFF_SDC_CHECK) $(sdc_levels) --corners $(HANDOFF_SDC_CORNERS) $(sdc_signoff)

# the project's own SDC, which sources the sign-off command's procedures,
# must fail on exactly that in every mode
HANDOFF_SDC_NEGATIVE := $(BUILD)/handoff_sdc_negative
SIGNOFF_SDC_PROCEDURES := /opt/signoff/sdc.tcl
check-handoff-sdc-negative:
	@rm -rf $(HANDOFF_SDC_NEGATIVE) && mkdir -p $(LEVELS:%=$(HANDOFF_SDC_NEGATIVE)/%)
	@$(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),\
	  $(call sdc_check,$(level),$(mode),SS,$(CURDIR),$(call mode_sdc,$(level),$(mode)),$(HANDOFF_SDC_NEGATIVE)/$(level)/$(mode)_SS) && ))true
	@if $(PYTHON) handoff/check_sdc.py $(HANDOFF_SDC_NEGATIVE) $(sdc_levels) --corners SS > $(HANDOFF_SDC_NEGATIVE)/check.txt; then \
	  cat $(HANDOFF_SDC_NEGATIVE)/check.txt; echo "handoff sdc negative: FAIL, the project's SDC passed"; exit 1; fi
	@cat $(HANDOFF_SDC_NEGATIVE)/check.txt
	@if grep -q "did not finish" $(HANDOFF_SDC_NEGATIVE)/faults.txt; then \
	  echo "handoff sdc negative: FAIL, a session ended early"; exit 1; fi
	@missing=0; $(foreach level,$(LEVELS),$(foreach mode,$($(level)_MODES),\
	  for reason in "source outside the delivery: $(SIGNOFF_SDC_PROCEDURES)" "unknown command at_mean_arrival"; do \
	    grep -qF "$(level) $(mode) SS: $$reason" $(HANDOFF_SDC_NEGATIVE)/faults.txt || \
	      { echo "handoff sdc negative: $(level) $(mode) failed without \"$$reason\""; missing=1; }; done;)) \
	  [ $$missing -eq 0 ] || exit 1
	@echo "handoff sdc negative: PASS, every mode of the project's SDC fails on the sign-off SDC file and at_mean_arrival"

# the passing check's sessions with one spare flop left off the list of tied
# clock pins, as a plain register without a clock, must fail
HANDOFF_SDC_SPARE_NEGATIVE := $(BUILD)/handoff_sdc_spare_negative
check-handoff-sdc-spare-negative:
	@test -s $(HANDOFF_SDC_CHECK)/tss_top/func_SS.spare_clocks.txt || { echo "handoff sdc spare negative: run check-handoff-sdc first"; exit 1; }
	@rm -rf $(HANDOFF_SDC_SPARE_NEGATIVE) && mkdir -p $(HANDOFF_SDC_SPARE_NEGATIVE)/tss_top
	@cp $(HANDOFF_SDC_CHECK)/tss_top/func_SS.* $(HANDOFF_SDC_SPARE_NEGATIVE)/tss_top/
	@sed -i 1d $(HANDOFF_SDC_SPARE_NEGATIVE)/tss_top/func_SS.spare_clocks.txt
	@if $(PYTHON) handoff/check_sdc.py $(HANDOFF_SDC_SPARE_NEGATIVE) --level tss_top=func --corners SS \
	    > $(HANDOFF_SDC_SPARE_NEGATIVE)/check.txt 2>&1; then \
	  echo "handoff sdc spare negative: FAIL, an unclocked register that is not a listed spare passed"; exit 1; fi
	@grep -q "unclocked register/latch pins" $(HANDOFF_SDC_SPARE_NEGATIVE)/faults.txt || \
	  { cat $(HANDOFF_SDC_SPARE_NEGATIVE)/check.txt; echo "handoff sdc spare negative: FAIL, refused for another reason"; exit 1; }
	@echo "handoff sdc spare negative: PASS, an unclocked register that is not a listed spare fails the check"

.PHONY: handoff handoff-negative check-handoff-sdc check-handoff-sdc-negative check-handoff-sdc-spare-negative
