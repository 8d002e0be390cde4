# Release 1.2's metal-only ECO of the queue enables' reset, kept with its
# scripts (flow/eco.tcl, flow/eco_patch.py, flow/compare_masks.py). It runs at
# commit e84e7e2, where the Makefile holds these rules and builds the top's
# base with QUEUE_ENABLE_RESET=15. The top is now laid out from the RTL as it
# stands, so no make target includes this file.
ECO_DIR := $(BUILD)/tss_top_eco

# the top's base layout before its ECO, with every check but those that
# compare its netlist with the changed RTL (rtl, gatesim), frozen, which
# judges the ECO'd top against this base, and the bench's coverage and
# mutants, which the released top's run makes on the same sources; the bench
# runs for the goals' figures
BASE_CHECKS := lock,design,bench,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,\
  corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
signoff-tss_top-base: final-tss_top
	signoff run signoff/tss_top.toml -D layout=tss_top --only $(subst $(comma) ,$(comma),$(BASE_CHECKS)) \
	  --out $(BUILD)/signoff/tss_top_base


# functional change on the routed base: the new RTL's synthesis, a patch onto
# the base's spare cells, and a metal-only ECO of the top
ECO_REGISTERS := u_config.queue_enable
eco_synth_env = $(call synth_env,tss_top) RESULTS_DIR=$(ECO_DIR) SYNTH_PARAMETERS='$(tss_top_ECO_PARAMETERS)' \
  SDC_FILE=$(ECO_DIR)/1_synth.sdc

synth-eco: abstract-tss_slice
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/stamps
	@$(STAGE) $(ECO_DIR)/stamps/1_synth \
	  --inputs $(tss_top_RTL) $(tss_top_FLOW_SDC) tools/synth.tcl $(filter $(BUILD)/%,$(tss_top_MACRO_LIBS)) \
	  --outputs $(ECO_DIR)/1_synth.v $(ECO_DIR)/1_synth.sdc \
	  --settings "$(eco_synth_env) $(call stage_settings,tss_top)" -- \
	  "cp $(tss_top_FLOW_SDC) $(ECO_DIR)/1_synth.sdc && $(eco_synth_env) \
	   $(call synth_command,$(ECO_DIR)) > $(ECO_DIR)/logs/1_synth.log 2>&1"

# the patch: which pins leave their nets and which spares take the new logic
eco_libs = $(SLOW_LIBS) $(tss_top_MACRO_LIBS) $(tss_slice_MACRO_LIBS)
eco-patch: synth-eco final-tss_top
	@$(STAGE) $(ECO_DIR)/stamps/7_patch \
	  --inputs $(ECO_DIR)/1_synth.v $(call level_dir,tss_top)/final.v $(call level_dir,tss_top)/final.def \
	    $(call level_dir,tss_top)/spares.csv flow/eco_patch.py \
	  --outputs $(ECO_DIR)/change_list.json $(ECO_DIR)/change_list.txt $(ECO_DIR)/change_list.tcl \
	  --settings "$(ECO_REGISTERS) $(eco_libs)" -- \
	  "$(PYTHON) flow/eco_patch.py --new $(ECO_DIR)/1_synth.v --base $(call level_dir,tss_top)/final.v \
	     --base-def $(call level_dir,tss_top)/final.def --spares $(call level_dir,tss_top)/spares.csv \
	     --registers $(ECO_REGISTERS) --liberty $(eco_libs) --json $(ECO_DIR)/change_list.json \
	     --table $(ECO_DIR)/change_list.txt --tcl $(ECO_DIR)/change_list.tcl > $(ECO_DIR)/logs/7_patch.log 2>&1"
	@cat $(ECO_DIR)/change_list.txt

# the metal-only ECO of the routed base and its GDS; no cell moves
eco_env = $(call route_env,tss_top) RESULTS_DIR=$(ECO_DIR) BASE_ODB=$(call level_dir,tss_top)/6_final.odb \
  BASE_SDC=$(call level_dir,tss_top)/1_synth.sdc CHANGE_LIST=$(ECO_DIR)/change_list.tcl
eco-tss_top: eco-patch
	@$(STAGE) $(ECO_DIR)/stamps/7_eco \
	  --inputs $(call level_dir,tss_top)/6_final.odb $(call level_dir,tss_top)/1_synth.sdc $(ECO_DIR)/change_list.tcl \
	    flow/eco.tcl flow/merge_gds.py $(call late_inputs,tss_top) $(tss_top_MACRO_GDS) \
	  --outputs $(ECO_DIR)/6_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds $(ECO_DIR)/spares.csv \
	    $(ECO_DIR)/base_gds.sha256 \
	  --settings "$(call stage_settings,tss_top) $(call route_env,tss_top) $(CELL_GDS) $(KLAYOUT_TECH)" -- \
	  "sha256sum $(call level_dir,tss_top)/final.gds $(call level_dir,tss_slice)/final.gds > $(ECO_DIR)/base_gds.sha256 && \
	   $(eco_env) $(call pnr_command,flow/eco.tcl) > $(ECO_DIR)/logs/7_eco.log 2>&1 && \
	   klayout -b -zz -r flow/merge_gds.py -rd tech_file=$(KLAYOUT_TECH) \
	     -rd lef_files='$(TECH_LEF) $(SC_LEFS) $(tss_top_MACRO_LEFS)' -rd def_file=$(ECO_DIR)/final.def \
	     -rd gds_files='$(CELL_GDS) $(tss_top_MACRO_GDS)' -rd allow_empty='$(tss_top_GDS_ALLOW_EMPTY)' \
	     -rd out_file=$(ECO_DIR)/final.gds > $(ECO_DIR)/logs/7_gds.log 2>&1"
	@cat $(ECO_DIR)/reports/7_eco.summary.txt

# which masks the ECO changed: each GDS layer of the base and the ECO'd top
# flattened and compared
MASK_LAYERS := M1=19/0 M2=20/0 M3=30/0 M4=40/0 M5=50/0 M6=60/0 M7=70/0 M8=80/0 M9=90/0 \
  V0=18/0 V1=21/0 V2=25/0 V3=35/0 V4=45/0 V5=55/0 V6=65/0 V7=75/0 V8=85/0 V9=95/0
eco-masks: eco-tss_top
	@$(STAGE) $(ECO_DIR)/stamps/7_masks \
	  --inputs $(call level_dir,tss_top)/final.gds $(ECO_DIR)/final.gds flow/compare_masks.py \
	  --outputs $(ECO_DIR)/masks.csv --settings "$(MASK_LAYERS)" -- \
	  "klayout -b -zz -r flow/compare_masks.py -rd base_gds=$(call level_dir,tss_top)/final.gds \
	     -rd changed_gds=$(ECO_DIR)/final.gds -rd threads=4 -rd layer_names='$(MASK_LAYERS)' \
	     -rd out_file=$(ECO_DIR)/masks.csv > $(ECO_DIR)/logs/7_masks.log 2>&1"
	@grep -v ",held," $(ECO_DIR)/masks.csv

# the bench's enable run on the gate netlists: the ECO'd top must pass it,
# and the base top, whose queue enables reset to 0xF, must fail it
check-eco-gate: eco-tss_top
	@$(MAKE) --no-print-directory tb-gate TB_GATE_TOP=$(ECO_DIR)/final.v TB_TEST=enable TB_GATE_DIR=$(BUILD)/tb_gate_eco

check-eco-gate-base-negative: final-tss_top
	@if $(MAKE) --no-print-directory tb-gate TB_GATE_TOP=$(call level_dir,tss_top)/final.v TB_TEST=enable \
	    TB_GATE_DIR=$(BUILD)/tb_gate_base > $(BUILD)/tb_gate_base.txt 2>&1; then \
	  cat $(BUILD)/tb_gate_base.txt; echo "eco gate negative: FAIL, the base netlist passed the enable run"; exit 1; fi
	@grep -m1 -E "error: .*$(TB_BASE_FAILS)" $(BUILD)/tb_gate_base/run.enable.log \
	  || { cat $(BUILD)/tb_gate_base.txt; echo "eco gate negative: FAIL, the base netlist failed for another reason"; exit 1; }
	@echo "eco gate negative: PASS, the base netlist releases tiles before any queue is enabled"

.PHONY: synth-eco eco-patch eco-tss_top eco-masks check-eco-gate check-eco-gate-base-negative


# the metal-only ECO of the 937.5 MHz grade's top
handoff_eco_views = \
  $(foreach kind,txt json,$(call handoff_view,tss_top/eco/change_list.$(kind),$(ECO_DIR)/change_list.$(kind),stage:$(ECO_DIR)/stamps/7_patch)) \
  $(call handoff_view,tss_top/eco/base_spares.csv,$(call level_dir,tss_top)/spares.csv,stage:$(call level_dir,tss_top)/stamps/6_final) \
  $(call handoff_view,tss_top/eco/base_gds.sha256,$(ECO_DIR)/base_gds.sha256,stage:$(ECO_DIR)/stamps/7_eco) \
  $(call handoff_view,tss_top/eco/masks.csv,$(ECO_DIR)/masks.csv,stage:$(ECO_DIR)/stamps/7_masks)

