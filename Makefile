LEVELS := tss_slice tss_top
# speed grades: the 937.5 MHz grade builds in build/; another grade, as in
# make GRADE=g1000 ..., builds in a folder of its own, from its constraints in
# constraints/GRADE/ and its settings in flow/config/GRADE.mk
GRADE ?=
BUILD := build$(if $(GRADE),/$(GRADE))
PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py

include tools/tools.mk
include flow/platform.mk
include $(LEVELS:%=flow/config/%.mk)
ifneq ($(GRADE),)
include flow/config/$(GRADE).mk
endif
-include model/model.mk
-include tb/tb.mk

export PLATFORM_DIR TECH_LEF SC_LEFS DONT_USE_CELLS NUM_CORES FLOW_HOOKS_DIR SIGNOFF_HOME
export PLACE_SITE TAP_CELL TAP_DISTANCE MIN_ROW_WIDTH SCAN_OUT_BUFFER SCAN_GATE_CELL
export SCAN_ENABLE := scan_en
export SCAN_IN := scan_in
export SCAN_OUT := scan_out
export SCAN_EXCLUDE := (^|\.)stage_q
export SCAN_BAND_UM := 10
export MIN_CLOCK_ROUTING_LAYER := M4

# spare groups: gates of two drives and a scan flop, each group with its tie cell
export SPARE_CELLS := INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 AO22x1 XOR2x1
export SPARE_TIE := TIELOx1
export SPARE_FLOP := SDFHx1_ASAP7_75t_L
export SPARE_HALO_UM := 2.0
export SPARE_VT_RADIUS_UM := 10

level_dir = $(BUILD)/$(1)

# a grade's constraint file where it has one, else the level's own; every
# constraint file that a stage may source is among its inputs
grade_sdc = $(if $(GRADE),$(firstword $(wildcard constraints/$(GRADE)/$(1)) constraints/$(1)),constraints/$(1))
sdc_inputs = $(wildcard constraints/*.sdc) $(if $(GRADE),$(wildcard constraints/$(GRADE)/*.sdc))
signoff_config = signoff/$(1)$(if $(GRADE),_$(GRADE)).toml
signoff_out = $(if $(GRADE),--out $(BUILD)/signoff/$(1))

# every level's released layout is its final stage, built from the RTL as it stands
released_dir = $(call level_dir,$(1))
released_stage = $(call level_dir,$(1))/stamps/6_final
released_target = final-$(1)
flow_inputs = flow/common.tcl flow/checks.tcl flow/scan.tcl flow/spares.tcl $(wildcard $(FLOW_HOOKS_DIR)/*.tcl)

level_env = DESIGN=$(1) RESULTS_DIR=$(call level_dir,$(1)) \
  MACRO_LEFS='$($(1)_MACRO_LEFS)' LIB_FILES='$(SLOW_LIBS) $($(1)_MACRO_LIBS)' \
  MIN_ROUTING_LAYER=$($(1)_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$($(1)_MAX_ROUTING_LAYER) \
  PLACE_DENSITY=$($(1)_PLACE_DENSITY) SETUP_MARGIN_PS=$($(1)_SETUP_MARGIN_PS) \
  SCAN_CHAINS=$($(1)_SCAN_CHAINS) SPARE_GROUPS=$($(1)_SPARE_GROUPS) SCAN_FIRST_CHAIN=$($(1)_SCAN_FIRST_CHAIN) SCAN_OUT_GATE='$($(1)_SCAN_OUT_GATE)'


# settings that every stage's stamp holds beside its inputs
stage_settings = $(call level_env,$(1)) $(NUM_CORES) $(DONT_USE_CELLS) $(TAP_CELL) $(TAP_DISTANCE) $(MIN_ROW_WIDTH) \
  $(SCAN_OUT_BUFFER) $(SCAN_GATE_CELL) $(SCAN_EXCLUDE) $(SCAN_BAND_UM) $(MIN_CLOCK_ROUTING_LAYER) \
  $(SPARE_CELLS) $(SPARE_TIE) $(SPARE_FLOP) $(SPARE_HALO_UM) $(SPARE_VT_RADIUS_UM)

synth_env = $(call level_env,$(1)) SYNTH_LIBS='$(SLOW_LIBS) $($(1)_MACRO_LIBS)' \
  SYNTH_DONT_USE_FLOPS='$(FLOP_DONT_USE)' SYNTH_EFFORT=$(or $($(1)_SYNTH_EFFORT),$(SYNTH_EFFORT)) \
  SYNTH_LATE_DERATE=$(SYNTH_LATE_DERATE) \
  SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' SYNTH_KEEP_MODULES='$($(1)_KEEP_MODULES)' \
  SYNTH_PARAMETERS='$($(1)_PARAMETERS)' RTL_FILES='$($(1)_RTL)' SDC_FILE=$(call level_dir,$(1))/1_synth.sdc

# synthesis
synth-%:
	@mkdir -p $(call level_dir,$*)/logs $(call level_dir,$*)/stamps
	@$(STAGE) $(call level_dir,$*)/stamps/1_synth \
	  --inputs $($*_RTL) $($*_FLOW_SDC) $(sdc_inputs) tools/synth.tcl $(filter $(BUILD)/%,$($*_MACRO_LIBS)) \
	  --outputs $(call level_dir,$*)/1_synth.v $(call level_dir,$*)/1_synth.sdc \
	  --settings "$(call synth_env,$*) $(call stage_settings,$*)" -- \
	  "cp $($*_FLOW_SDC) $(call level_dir,$*)/1_synth.sdc && $(call synth_env,$*) \
	   $(call synth_command,$(call level_dir,$*)) > $(call level_dir,$*)/logs/1_synth.log 2>&1"

synth-tss_top: abstract-tss_slice

# floorplan: outline, rows, tracks, macros, taps, scan flops, pins and grid
floorplan-%: synth-%
	@$(STAGE) $(call level_dir,$*)/stamps/2_floorplan \
	  --inputs $(call level_dir,$*)/1_synth.v $(call level_dir,$*)/1_synth.sdc flow/floorplan.tcl flow/floorplan.py \
	    flow/pins.py flow/place_pins.tcl flow/pin_order/$*.csv $($*_PDN) $(flow_inputs) \
	  --outputs $(call level_dir,$*)/2_floorplan.odb \
	  --settings "$(call stage_settings,$*) $($*_FLOORPLAN_OPTIONS) $($*_PIN_OPTIONS) $($*_REGION_PATTERNS)" -- \
	  "$(call level_env,$*) FLOORPLAN_OPTIONS='$($*_FLOORPLAN_OPTIONS)' PIN_OPTIONS='$($*_PIN_OPTIONS)' \
	   REGION_PATTERNS='$($*_REGION_PATTERNS)' \
	   PDN_SCRIPT=$($*_PDN) $(call pnr_command,flow/floorplan.tcl) > $(call level_dir,$*)/logs/2_floorplan.log 2>&1"

# placement: first placement, scan stitching, timing-driven placement, repair, legal rows
place-%: floorplan-%
	@$(STAGE) $(call level_dir,$*)/stamps/3_place \
	  --inputs $(call level_dir,$*)/2_floorplan.odb $(call level_dir,$*)/1_synth.sdc flow/place.tcl $(flow_inputs) \
	    $(call block_views,$*) \
	  --outputs $(call level_dir,$*)/3_place.odb $(call level_dir,$*)/3_place.def $(call level_dir,$*)/3_place.v \
	  --settings "$(call stage_settings,$*) $($*_CLAMP_CELLS) $($*_OUTPUT_BUFFER)" -- \
	  "$(call level_env,$*) CLAMP_CELLS='$($*_CLAMP_CELLS)' OUTPUT_BUFFER='$($*_OUTPUT_BUFFER)' \
	     $(call pnr_command,flow/place.tcl) \
	     > $(call level_dir,$*)/logs/3_place.log 2>&1"

# views of the hardened slice for the top: an abstract, and a timing model
# for each corner written in a session of its own
VIEW_CORNERS := SS TT FF
view_env = DESIGN=tss_slice RESULTS_DIR=$(call level_dir,tss_slice) ABSTRACT_STAGE=6_final \
  MACRO_LEFS='$(tss_slice_MACRO_LEFS)' VIEW_SDC=$(call grade_sdc,tss_slice.views.sdc)
abstract-tss_slice: final-tss_slice
	@$(STAGE) $(call level_dir,tss_slice)/stamps/6_views \
	  --inputs $(call level_dir,tss_slice)/6_final.odb flow/abstract.tcl $(call grade_sdc,tss_slice.views.sdc) \
	    $(sdc_inputs) \
	  --outputs $(call level_dir,tss_slice)/tss_slice.lef \
	    $(VIEW_CORNERS:%=$(call level_dir,tss_slice)/tss_slice_%.lib) \
	    $(VIEW_CORNERS:%=$(call level_dir,tss_slice)/tss_slice_%.clock.txt) -- \
	  "$(view_env) VIEW=lef LIB_FILES='$(SLOW_LIBS) $(tss_slice_MACRO_LIBS)' \
	     $(call pnr_command,flow/abstract.tcl) > $(call level_dir,tss_slice)/logs/6_views_lef.log 2>&1 \
	   $(foreach corner,$(VIEW_CORNERS),&& $(view_env) VIEW=$(corner) \
	     LIB_FILES='$(call corner_libs,$(corner)) $(tss_slice_MACRO_LIBS)' \
	     $(call pnr_command,flow/abstract.tcl) > $(call level_dir,tss_slice)/logs/6_views_$(corner).log 2>&1)"

# reports at the slow corner, one session a mode
mode_sdc = $(call grade_sdc,$(1).$(2).sdc)
reports-%: place-%
	@$(STAGE) $(call level_dir,$*)/stamps/3_reports \
	  --inputs $(call level_dir,$*)/3_place.odb flow/report.tcl flow/report_area.tcl \
	    $(foreach mode,$($*_MODES),$(call mode_sdc,$*,$(mode))) \
	  --outputs $(foreach mode,$($*_MODES),$(call level_dir,$*)/reports/3_place_$(mode).summary.txt) \
	    $(call level_dir,$*)/reports/3_place.area.txt \
	  --settings "$(call stage_settings,$*)" -- \
	  "$(call level_env,$*) REPORT_STAGE=3_place $(call pnr_command,flow/report_area.tcl) \
	     > $(call level_dir,$*)/logs/3_reports_area.log 2>&1 \
	   $(foreach mode,$($*_MODES),&& $(call level_env,$*) REPORT_STAGE=3_place MODE=$(mode) \
	     MODE_SDC=$(call mode_sdc,$*,$(mode)) $(call pnr_command,flow/report.tcl) \
	     > $(call level_dir,$*)/logs/3_reports_$(mode).log 2>&1)"
	@cat $(foreach mode,$($*_MODES),$(call level_dir,$*)/reports/3_place_$(mode).summary.txt)

# layout picture of the placed level
image-%: place-%
	@mkdir -p runs
	@$(STAGE) $(call level_dir,$*)/stamps/3_image \
	  --inputs $(call level_dir,$*)/3_place.def flow/image.tcl --outputs runs/$*$(if $(GRADE),_$(GRADE))_place.png \
	  --settings "$($*_IMAGE_RESOLUTION)" -- \
	  "DESIGN=$* DEF_FILE=$(call level_dir,$*)/3_place.def IMAGE=$(CURDIR)/runs/$*$(if $(GRADE),_$(GRADE))_place.png \
	   IMAGE_RESOLUTION=$($*_IMAGE_RESOLUTION) LEFS='$(TECH_LEF) $(SC_LEFS) $($*_MACRO_LEFS)' \
	   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(call level_dir,$*)/logs/3_image.log 2>&1"

# layout picture of the final level, with its routes
image-final-%: final-%
	@mkdir -p runs
	@$(STAGE) $(call level_dir,$*)/stamps/6_image \
	  --inputs $(call level_dir,$*)/final.def flow/image.tcl --outputs runs/$*$(if $(GRADE),_$(GRADE))_final.png \
	  --settings "$($*_IMAGE_RESOLUTION)" -- \
	  "DESIGN=$* DEF_FILE=$(call level_dir,$*)/final.def IMAGE=$(CURDIR)/runs/$*$(if $(GRADE),_$(GRADE))_final.png \
	   IMAGE_RESOLUTION=$($*_IMAGE_RESOLUTION) LEFS='$(TECH_LEF) $(SC_LEFS) $($*_MACRO_LEFS)' \
	   QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl > $(call level_dir,$*)/logs/6_image.log 2>&1"

# a trial global route for congestion
congestion-%: place-%
	@$(STAGE) $(call level_dir,$*)/stamps/3_congestion \
	  --inputs $(call level_dir,$*)/3_place.odb flow/congestion.tcl \
	  --outputs $(call level_dir,$*)/reports/3_place.congestion.txt --settings "$(call stage_settings,$*)" -- \
	  "$(call level_env,$*) $(call pnr_command,flow/congestion.tcl) > $(call level_dir,$*)/logs/3_congestion.log 2>&1"
	@grep -A12 -i "overflow" $(call level_dir,$*)/reports/3_place.congestion.txt | tail -14

# stages after placement time the slow and the fast corner together; from
# routing on, a level's FAST_MACRO_LIBS give its blocks' fast views where it
# sets them
corner_env = LIB_FILES= SLOW_LIB_FILES='$(SLOW_LIBS) $($(1)_MACRO_LIBS)' \
  FAST_LIB_FILES='$(FAST_LIBS) $(if $(2),$(or $($(1)_FAST_MACRO_LIBS),$($(1)_MACRO_LIBS)),$($(1)_MACRO_LIBS))'
late_env = $(call level_env,$(1)) $(call corner_env,$(1),$(2)) CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER) \
  HOLD_MARGIN_PS=$($(1)_HOLD_MARGIN_PS) HOLD_BUFFER_PERCENT=$($(1)_HOLD_BUFFER_PERCENT)
late_inputs = $(call level_dir,$(1))/1_synth.sdc $(sdc_inputs) flow/corners.tcl $(flow_inputs) $(call block_views,$(1))

# the views of hardened blocks that a level's stages time
block_views = $(filter $(BUILD)/%,$($(1)_MACRO_LIBS) $($(1)_FAST_MACRO_LIBS))

# clock tree, with the memories on the register tree, and repair of both corners
cts_env = $(call late_env,$(1)) CLOCK_NET=clk \
  INPUT_BUFFER=$(INPUT_BUFFER) \
  CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_LEAF_BUFFER=$(CTS_LEAF_BUFFER) CTS_BUFFERS='$(CTS_BUFFERS)' CTS_BUFFER_PATTERN='$(CTS_BUFFER_PATTERN)' \
  CTS_MAX_SKEW_PS=$($(1)_CTS_MAX_SKEW_PS) CTS_MAX_SLEW_PS=$($(1)_CTS_MAX_SLEW_PS) CTS_MAX_SINK_SLEW_PS=$($(1)_CTS_MAX_SINK_SLEW_PS) \
  CTS_CLUSTER_SIZE=$($(1)_CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER_UM=$($(1)_CTS_CLUSTER_DIAMETER_UM) \
  CTS_OPTIONS='$($(1)_CTS_OPTIONS)' CTS_REPAIR_OPTIONS='$($(1)_CTS_REPAIR_OPTIONS)' \
  BLOCK_CLOCK_FILES='$($(1)_BLOCK_CLOCK_FILES)' BLOCK_CLOCK_BUFFER=$(or $($(1)_BLOCK_CLOCK_BUFFER),$(CTS_LEAF_BUFFER)) \
  BLOCK_CLOCK_MIN_GAP_PS=$(or $($(1)_BLOCK_CLOCK_MIN_GAP_PS),10) BLOCK_CLOCK_TOP_LEVELS=$(or $($(1)_BLOCK_CLOCK_TOP_LEVELS),4) \
  $(if $($(1)_OUTPUT_SETUP_MARGIN_PS),OUTPUT_SETUP_MARGIN_PS=$($(1)_OUTPUT_SETUP_MARGIN_PS))
cts-%: place-%
	@$(STAGE) $(call level_dir,$*)/stamps/4_cts \
	  --inputs $(call level_dir,$*)/3_place.odb flow/cts.tcl flow/port_window.tcl flow/ports.tcl $(call late_inputs,$*) $(filter-out $(firstword $($*_BLOCK_CLOCK_FILES)),$($*_BLOCK_CLOCK_FILES)) \
	  --outputs $(call level_dir,$*)/4_cts.odb $(call level_dir,$*)/4_cts.sdc \
	  --settings "$(call stage_settings,$*) $(call cts_env,$*)" -- \
	  "$(call cts_env,$*) $(call pnr_command,flow/cts.tcl) > $(call level_dir,$*)/logs/4_cts.log 2>&1"
	@cat $(call level_dir,$*)/reports/4_cts.summary.txt

# global and detailed routing on both corners
route_env = $(call late_env,$(1),routed) ROUTE_LAYER_ADJUSTMENTS='$($(1)_ROUTE_LAYER_ADJUSTMENTS)' \
  INPUT_BUFFER=$(INPUT_BUFFER) CTS_BUFFER_PATTERN='$(CTS_BUFFER_PATTERN)' \
  ROUTE_SETUP_FLOOR_PS=$($(1)_ROUTE_SETUP_FLOOR_PS) ROUTE_HOLD_MARGIN_PS=$($(1)_ROUTE_HOLD_MARGIN_PS) ANTENNA_CELL=$(ANTENNA_CELL) \
  ANTENNA_MARGIN_PCT=$($(1)_ANTENNA_MARGIN_PCT) DETAILED_BOTTOM_LAYER=$($(1)_DETAILED_BOTTOM_LAYER) \
  ROUTED_REPAIR_ROUNDS=$(or $($(1)_ROUTED_REPAIR_ROUNDS),0) ROUTED_SETUP_MARGIN_PS=$($(1)_ROUTED_SETUP_MARGIN_PS) \
  ROUTED_HOLD_MARGIN_PS=$($(1)_ROUTED_HOLD_MARGIN_PS) \
  $(if $($(1)_BLOCK_CLOCK_FILES),BLOCK_CLOCK_FILES='$($(1)_BLOCK_CLOCK_FILES)') \
  $(if $($(1)_OUTPUT_SETUP_MARGIN_PS),OUTPUT_SETUP_MARGIN_PS=$($(1)_OUTPUT_SETUP_MARGIN_PS))
route-%: cts-%
	@$(STAGE) $(call level_dir,$*)/stamps/5_route \
	  --inputs $(call level_dir,$*)/4_cts.odb flow/route.tcl flow/port_window.tcl flow/ports.tcl $(call late_inputs,$*) \
	    $(filter-out $(firstword $($*_BLOCK_CLOCK_FILES)),$($*_BLOCK_CLOCK_FILES)) \
	  --outputs $(call level_dir,$*)/5_route.odb $(call level_dir,$*)/5_route.def \
	  --settings "$(call stage_settings,$*) $(call route_env,$*)" -- \
	  "$(call route_env,$*) $(call pnr_command,flow/route.tcl) > $(call level_dir,$*)/logs/5_route.log 2>&1"
	@cat $(call level_dir,$*)/reports/5_route.summary.txt

# fill, the final DEF and netlist, and the GDS streamed with the cells' own layouts
final_files = $(call level_dir,$(1))/final.def $(call level_dir,$(1))/final.v $(call level_dir,$(1))/final.gds \
  $(call level_dir,$(1))/spares.csv
final-%: route-%
	@$(STAGE) $(call level_dir,$*)/stamps/6_final \
	  --inputs $(call level_dir,$*)/5_route.odb flow/final.tcl flow/merge_gds.py $(flow_inputs) $($*_MACRO_GDS) \
	  --outputs $(call final_files,$*) \
	  --settings "$(call stage_settings,$*) $(FILL_CELLS) $(CELL_GDS) $(KLAYOUT_TECH) $($*_GDS_ALLOW_EMPTY)" -- \
	  "$(call level_env,$*) FILL_CELLS='$(FILL_CELLS)' $(call pnr_command,flow/final.tcl) \
	     > $(call level_dir,$*)/logs/6_final.log 2>&1 && \
	   klayout -b -zz -r flow/merge_gds.py -rd tech_file=$(KLAYOUT_TECH) \
	     -rd lef_files='$(TECH_LEF) $(SC_LEFS) $($*_MACRO_LEFS)' -rd def_file=$(call level_dir,$*)/final.def \
	     -rd gds_files='$(CELL_GDS) $($*_MACRO_GDS)' -rd allow_empty='$($*_GDS_ALLOW_EMPTY)' \
	     -rd out_file=$(call level_dir,$*)/final.gds > $(call level_dir,$*)/logs/6_gds.log 2>&1"

# the committed pin order still follows the interface's port tables
check-pin-order:
	@mkdir -p $(BUILD)/pin_order
	@$(PYTHON) flow/pin_order.py --output $(BUILD)/pin_order > /dev/null
	@for level in $(LEVELS); do \
	  diff -q flow/pin_order/$$level.csv $(BUILD)/pin_order/$$level.csv || exit 1; done
	@echo "pin order: up to date with the interface"

# floorplan and scan targets held to the placed layout
check_floorplan = $(PYTHON) flow/check_floorplan.py $(1) $(call level_dir,$(1))/3_place.def \
  --lef $(TECH_LEF) $(SC_LEFS) $($(1)_MACRO_LEFS) --order flow/pin_order/$(1).csv \
  --plan $(call level_dir,$(1))/floorplan_plan.json --limits signoff/$(1)$(if $(GRADE),_$(GRADE)).limits.toml \
  --chains $($(1)_SCAN_CHAINS) --first-chain $($(1)_SCAN_FIRST_CHAIN) $($(1)_CHECK_OPTIONS) \
  --max-layer $($(1)_MAX_ROUTING_LAYER) --flow-log $(call level_dir,$(1))/logs/3_place.log

check-floorplan-%: place-%
	$(call check_floorplan,$*)

# the check must refuse a copy of the slice with one macro turned, and one
# with a spare flop on the clock
check-floorplan-negative: place-tss_slice
	$(call check_floorplan,tss_slice) --case tests/cases/check_floorplan_rotated_macro.json
	$(call check_floorplan,tss_slice) --case tests/cases/check_floorplan_spare_clocked.json

# constraints and taps before routing
early-tss_slice: place-tss_slice
	signoff run $(call signoff_config,tss_slice) --early $(call level_dir,tss_slice)/3_place.def $(call signoff_out,tss_slice.early)

early-tss_top: synth-tss_top
	signoff run $(call signoff_config,tss_top) --early $(call level_dir,tss_top)/1_synth.v $(call signoff_out,tss_top.early)

# every stage up to placement, with reports and pictures
flow-%: reports-% image-% congestion-% check-floorplan-%
	@echo "$*: placed"

# sign-off's lock, design and bench checks on the sources, each in a folder
# of its own because a run empties its folder
bench-%:
	signoff run $(call signoff_config,$*) --only lock,design,bench --out $(BUILD)/signoff_ci/$*.bench

# mutants and coverage of the benches, over every module of the top
function-tss_top:
	signoff run signoff/tss_top.toml --only mutants,coverage --out $(BUILD)/signoff_ci/tss_top.function

check-open-tools:
	@for tool in openroad signoff verilator; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# the 1.0 GHz grade's constraints on its placed slice and its top's netlist
GRADE_CI_CHECKS := early-tss_slice check-floorplan-tss_slice early-tss_top

# every check runs, and the summary counts them. The checks run in four lanes
# side by side, each lane in order, since checks of one lane share a build
# folder (the 937.5 MHz flow, the 1.0 GHz flow, the testbench build, a
# mutant's testbench build); each
# check's output is kept and printed in the list's order once all have ended,
# and a check that left no result counts as failed
CI_LANE_1 := check-tools check-open-tools check-pin-order model-test bench-tss_slice bench-tss_top function-tss_top
CI_LANE_2 := tb-mbist-decoder-negative $(GRADE_CI_CHECKS:%=ci-g1000-%)
CI_LANE_3 := place-tss_slice equiv-tss_slice early-tss_slice early-tss_top check-floorplan-tss_slice check-floorplan-negative \
  check-short-edges-negative
CI_LANE_4 := tb-mutant-kept1_fire_or
CI_LANES := 1 2 3 4
CI_CHECKS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_LOGS := $(BUILD)/ci
$(GRADE_CI_CHECKS:%=ci-g1000-%): ci-g1000-%:
	@$(MAKE) --no-print-directory GRADE=g1000 $*

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS); started=$$(date +%s); \
	$(foreach lane,$(CI_LANES),( for check in $(CI_LANE_$(lane)); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1 </dev/null; then result=passed; else result=failed; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$check.result; \
	    echo "-- lane $(lane): $$check $$result"; \
	  done ) & ) \
	wait; \
	passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS); do \
	  echo "== $$check"; \
	  cat $(CI_LOGS)/$$check.log 2>/dev/null || echo "no output"; \
	  if read result seconds < $(CI_LOGS)/$$check.result 2>/dev/null && [ "$$result" = passed ]; then \
	    passed=$$((passed + 1)); echo "== $$check: passed in $$seconds s"; \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; echo "== $$check: failed"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - started )) s"; \
	[ $$failed -eq 0 ]

# the project's own checks on the final layouts
include checks/gatesim.mk checks/metrics.mk checks/timing.mk checks/upf.mk
OWN_CHECKS := check-scan-shift check-sw-off check-mbist-netlist check-clamps check-metrics \
  check-flat-timing check-clock-tree ir-maps check-ir-cells check-ir-top check-ir-top-agreement check-handoff-sdc \
  check-short-edges
OWN_NEGATIVE_CHECKS := check-scan-shift-negative check-sw-off-negative check-mbist-netlist-negative \
  check-mbist-decoder-negative check-clamps-negative check-metrics-negative check-flat-timing-negative \
  check-clock-tree-negative check-clock-tree-spare-negative check-ir-cells-negative check-ir-top-negative check-upf-negative handoff-negative \
  check-handoff-sdc-negative check-handoff-sdc-spare-negative tb-enable-base-negative check-short-edges-negative

# whole sign-off runs, the slice first since the top's levels check reads its
# run, then every own check, each counted
# a grade's frozen check holds its layouts to the 937.5 MHz grade's
signoff-tss_slice: final-tss_slice
	$(if $(GRADE),@$(MAKE) --no-print-directory GRADE= final-tss_slice)
	signoff run $(call signoff_config,tss_slice) $(call signoff_out,tss_slice)

# one top-level sign-off run at a time on the machine, whichever make starts
# it: two of them beside other jobs ran out of memory
TOP_SIGNOFF_LOCK ?= $(or $(TMPDIR),/tmp)/tss_top_signoff.lock
signoff-tss_top: $(call released_target,tss_top)
	$(if $(GRADE),@$(MAKE) --no-print-directory GRADE= final-tss_top)
	flock $(TOP_SIGNOFF_LOCK) signoff run $(call signoff_config,tss_top) $(call signoff_out,tss_top)

# the drc deck checks a sample of windows, so each final layout also gets a
# second draw of them
DRC_SEED ?= 2
drc-seed-tss_slice: final-tss_slice
drc-seed-tss_top: $(call released_target,tss_top)
$(LEVELS:%=drc-seed-%): drc-seed-%:
	signoff run $(call signoff_config,$*) --only drc --seed $(DRC_SEED) --out $(BUILD)/signoff_drc_seed$(DRC_SEED)/$*

# a grade's run takes the own checks on its layouts; their failing cases run
# in the 937.5 MHz grade's
SIGNOFF_STEPS := signoff-tss_slice signoff-tss_top $(OWN_CHECKS) $(if $(GRADE),,$(OWN_NEGATIVE_CHECKS))
signoff:
	@passed=0; failed=0; failures=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

include handoff/handoff.mk

clean-%:
	rm -rf $(call level_dir,$*)

# the 1.0 GHz grade, every level and own check
GRADES := g1000
$(GRADES:%=signoff-%): signoff-%:
	@$(MAKE) --no-print-directory GRADE=$* signoff

PHONY_CHECKS := $(GRADES:%=signoff-%) signoff handoff signoff-tss_slice signoff-tss_top drc-seed-tss_slice drc-seed-tss_top
.PHONY: $(PHONY_CHECKS) ci function-tss_top check-open-tools check-pin-order check-floorplan-negative early-tss_slice early-tss_top abstract-tss_slice
