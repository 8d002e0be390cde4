include tools/gatesim.mk

GATESIM_DIR := $(BUILD)/checks_gatesim
GATESIM_NEGATIVE := $(GATESIM_DIR)/negative
GATESIM_SLICE_NETLIST ?= $(BUILD)/tss_slice/final.v
GATESIM_TOP_NETLIST ?= $(call released_dir,tss_top)/final.v
GATESIM_TIMEOUT_S ?= 900
GATESIM_SEED ?= 1
GATESIM_UPF ?= upf/tss_top.upf
GATESIM_STDCELL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
GATESIM_VTS := R L SL
GATESIM_CELLS := $(GATESIM_DIR)/cells
GATESIM_MEMORY_MODELS := tb/tss_tb_pkg.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
GATESIM_TB_FILES := checks/gatesim/switched_supply.sv checks/gatesim/macro_activity.sv $(GATESIM_MEMORY_MODELS) \
  checks/gatesim/gate_tb.sv

# The kit models its cells in the RVT threshold only, so the LVT and SLVT cells
# are copies under their own names. dff.v is left out because it repeats the
# sequential models without their tables.
$(GATESIM_CELLS)/cells.f: $(wildcard $(GATESIM_STDCELL_DIR)/asap7sc7p5t_*.v $(GATESIM_STDCELL_DIR)/empty.v)
	@test -n "$^" || { echo "no cell models in $(GATESIM_STDCELL_DIR)"; exit 1; }
	@rm -rf $(GATESIM_CELLS) && mkdir -p $(GATESIM_CELLS)
	@for model in $^; do for vt in $(GATESIM_VTS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(GATESIM_CELLS)/$$(basename $$model .v)_$$vt.v || exit 1; \
	done; done
	@ls $(GATESIM_CELLS)/*.v > $@

# Every check copies its netlists first, so that a flow run that rewrites them
# cannot change them halfway. $(1) folder, $(2) levels
gatesim_netlist_tss_slice = $(GATESIM_SLICE_NETLIST)
gatesim_netlist_tss_top = $(GATESIM_TOP_NETLIST)
gatesim_inputs = rm -rf $(1) && mkdir -p $(1) $(foreach level,$(2),&& cp $(gatesim_netlist_$(level)) $(1)/$(level).v)
gatesim_named = $(foreach level,$(2),--input $(gatesim_netlist_$(level))=$(1)/$(level).v)

# scan shift: the chains traced in the netlist, then shifted in simulation
# $(1) folder, $(2) level, $(3) inputs, $(4) tracer options, $(5) simulator options
gatesim_scan = rm -rf $(1) && mkdir -p $(1) && \
  $(PYTHON) checks/gatesim/scan_chains.py $(3)/$(2).v --top $(2) --models $(GATESIM_CELLS) $(4) \
    --json $(1)/chains.json --include $(1)/chains.svh > $(1)/trace.txt 2>&1; trace=$$?; \
  printf '%s\n' checks/gatesim/scan_shift_tb.sv $(3)/$(2).v $(if $(filter tss_top,$(2)),$(3)/tss_slice.v) \
    $(GATESIM_MEMORY_MODELS) > $(1)/files.f && \
  cat $(GATESIM_CELLS)/cells.f >> $(1)/files.f && \
  timeout $(GATESIM_TIMEOUT_S) $(call gatesim_command,scan_shift_tb,$(1)/files.f) $(call gatesim_include,$(1)) $(5) \
    +seed=$(GATESIM_SEED) > $(1)/sim.log 2>&1; sim=$$?; \
  $(PYTHON) checks/gatesim/verdict.py "scan shift $(2)" --log $(1)/trace.txt --log $(1)/sim.log \
    --status trace=$$trace --status simulation=$$sim --pass-line "SCAN PASS" --result $(1)/result.txt \
    $(call gatesim_named,$(3),$(2) $(if $(filter tss_top,$(2)),tss_slice))

gatesim_scan_slice = $(call gatesim_scan,$(1),tss_slice,$(2),--chains 8)
gatesim_scan_top = $(call gatesim_scan,$(1),tss_top,$(2),--chains 40 --own-chains 32:39 \
  --block tss_slice $(3)/chains.json --block-instances u_slice0 u_slice1 u_slice2 u_slice3,$(call gatesim_define,TSS_TOP))

# four-state runs of the top, with the UPF's switched slices behind the supply model
# $(1) folder, $(2) inputs, $(3) plusargs, $(4) name of the run, $(5) UPF if not the project's
gatesim_top = rm -rf $(1) && mkdir -p $(1) && \
  $(PYTHON) checks/gatesim/edit_netlist.py switched $(2)/tss_top.v $(1)/tss_top.v --top tss_top \
    --models $(GATESIM_CELLS) --upf $(or $(5),$(GATESIM_UPF)) --include $(1)/power_intent.svh \
    > $(1)/edit.txt 2>&1; edit=$$?; \
  printf '%s\n' $(GATESIM_TB_FILES) $(1)/tss_top.v $(2)/tss_slice.v > $(1)/files.f && \
  cat $(GATESIM_CELLS)/cells.f >> $(1)/files.f && \
  timeout $(GATESIM_TIMEOUT_S) $(call gatesim_command,gate_tb,$(1)/files.f) $(call gatesim_include,$(1)) $(3) \
    +seed=$(GATESIM_SEED) > $(1)/sim.log 2>&1; sim=$$?; \
  $(PYTHON) checks/gatesim/verdict.py "$(strip $(4))" --log $(1)/edit.txt --log $(1)/sim.log \
    --status netlist_copy=$$edit --status simulation=$$sim --pass-line "GATESIM PASS" --result $(1)/result.txt \
    $(call gatesim_named,$(2),tss_top tss_slice) --input $(or $(5),$(GATESIM_UPF))

# the checks, each setting status on a failure
gatesim_scan_shift = $(call gatesim_inputs,$(GATESIM_DIR)/inputs/scan,tss_slice tss_top) || status=1; \
  $(call gatesim_scan_slice,$(GATESIM_DIR)/scan/tss_slice,$(GATESIM_DIR)/inputs/scan) || status=1; \
  $(call gatesim_scan_top,$(GATESIM_DIR)/scan/tss_top,$(GATESIM_DIR)/inputs/scan,$(GATESIM_DIR)/scan/tss_slice) \
    || status=1; \
  cat $(GATESIM_DIR)/scan/*/result.txt > $(GATESIM_DIR)/scan_shift.txt

gatesim_sw_off = $(call gatesim_inputs,$(GATESIM_DIR)/inputs/sw_off,tss_slice tss_top) || status=1; \
  $(call gatesim_top,$(GATESIM_DIR)/sw_off,$(GATESIM_DIR)/inputs/sw_off,+test=sw_off,VDD_SW off) || status=1; \
  cp $(GATESIM_DIR)/sw_off/result.txt $(GATESIM_DIR)/sw_off.txt

gatesim_mbist = $(call gatesim_inputs,$(GATESIM_DIR)/inputs/mbist,tss_slice tss_top) || status=1; \
  $(call gatesim_top,$(GATESIM_DIR)/mbist/vdd_sw_on,$(GATESIM_DIR)/inputs/mbist,+test=mbist +vdd_sw=1,\
    MBIST with VDD_SW on) || status=1; \
  $(call gatesim_top,$(GATESIM_DIR)/mbist/vdd_sw_off,$(GATESIM_DIR)/inputs/mbist,+test=mbist +vdd_sw=0,\
    MBIST with VDD_SW off) || status=1; \
  cat $(GATESIM_DIR)/mbist/*/result.txt > $(GATESIM_DIR)/mbist_netlist.txt

check-scan-shift: $(GATESIM_CELLS)/cells.f
	@status=0; $(gatesim_scan_shift); exit $$status

check-sw-off: $(GATESIM_CELLS)/cells.f
	@status=0; $(gatesim_sw_off); exit $$status

check-mbist-netlist: $(GATESIM_CELLS)/cells.f
	@status=0; $(gatesim_mbist); exit $$status

check-gatesim: $(GATESIM_CELLS)/cells.f
	@status=0; $(gatesim_scan_shift); $(gatesim_sw_off); $(gatesim_mbist); exit $$status

# A negative case passes when its check fails on the bad input with the failure
# named. $(1) folder of the check's run, $(2) its pass line, $(3) what was broken,
# $(4) the failure
gatesim_refused = $(PYTHON) checks/gatesim/verdict.py "$(strip $(3))" --log $(1)/result.txt --status check=$$? \
  --pass-line "$(2)" --result $(1)/negative.txt --expect-failure "$(strip $(4))" || status=1

# a slice with one flop bypassed in chain 3, one with a scan input tied low in
# chain 5, and one with a spare flop on the clock of chain 0
check-scan-shift-negative: $(GATESIM_CELLS)/cells.f
	@status=0; \
	$(call gatesim_inputs,$(GATESIM_DIR)/inputs/scan_negative,tss_slice) || exit 1; \
	for case in shorten:3 break:5 clock_spare:0; do \
	  name=$${case%:*}; chain=$${case#*:}; inputs=$(GATESIM_DIR)/inputs/scan_negative/$$name; \
	  mkdir -p $$inputs && $(PYTHON) checks/gatesim/edit_netlist.py $$name \
	    $(GATESIM_DIR)/inputs/scan_negative/tss_slice.v $$inputs/tss_slice.v \
	    --top tss_slice --models $(GATESIM_CELLS) --chain $$chain > $$inputs/edit.txt || exit 1; \
	  $(call gatesim_scan_slice,$(GATESIM_NEGATIVE)/scan_$$name,$$inputs) > /dev/null; \
	  $(call gatesim_refused,$(GATESIM_NEGATIVE)/scan_$$name,SCAN PASS,\
	    scan shift of a slice whose $$(cat $$inputs/edit.txt),\
	    lie on no chain|is tied|is not tied off|chains deliver|chain $$chain: .*(length|wrong)); \
	done; \
	cat $(GATESIM_NEGATIVE)/scan_*/negative.txt > $(GATESIM_DIR)/scan_shift_negative.txt; \
	exit $$status

# the clamp behind slice 2's frag_ready taken out of a copy of the top
check-sw-off-negative: $(GATESIM_CELLS)/cells.f
	@status=0; inputs=$(GATESIM_DIR)/inputs/sw_off_negative; \
	$(call gatesim_inputs,$$inputs,tss_slice tss_top) || exit 1; \
	mv $$inputs/tss_top.v $$inputs/clamped.v && \
	$(PYTHON) checks/gatesim/edit_netlist.py unclamp $$inputs/clamped.v $$inputs/tss_top.v \
	  --top tss_top --models $(GATESIM_CELLS) --block-netlist tss_slice $$inputs/tss_slice.v \
	  --instance u_slice2 --pin frag_ready > $$inputs/edit.txt || exit 1; \
	$(call gatesim_top,$(GATESIM_NEGATIVE)/sw_off,$$inputs,+test=sw_off,VDD_SW off) > /dev/null; \
	$(call gatesim_refused,$(GATESIM_NEGATIVE)/sw_off,GATESIM PASS,\
	  VDD_SW off with the $$(cat $$inputs/edit.txt),unknown control output: frag_ready); \
	cp $(GATESIM_NEGATIVE)/sw_off/negative.txt $(GATESIM_DIR)/sw_off_negative.txt; \
	exit $$status

# a stuck bit in one staging macro of slice 1 and in one descriptor macro, each
# of which must set its own fail bit
gatesim_stuck_staging := +stuck_width=128 +stuck_scope0=u_slice1 +stuck_scope1=u_bank2 +stuck_scope2=u_sram_hi \
  +stuck_row=37 +stuck_bit=100 +stuck_value=1
gatesim_stuck_descriptor := +stuck_width=64 +stuck_scope0=u_desc +stuck_scope1=g_macro[1] +stuck_row=37 \
  +stuck_bit=41 +stuck_value=0

check-mbist-netlist-negative: $(GATESIM_CELLS)/cells.f
	@status=0; inputs=$(GATESIM_DIR)/inputs/mbist_negative; \
	$(call gatesim_inputs,$$inputs,tss_slice tss_top) || exit 1; \
	$(call gatesim_top,$(GATESIM_NEGATIVE)/mbist_staging,$$inputs,+test=mbist +vdd_sw=1 $(gatesim_stuck_staging),\
	  MBIST) > /dev/null; \
	$(call gatesim_refused,$(GATESIM_NEGATIVE)/mbist_staging,GATESIM PASS,\
	  MBIST with a stuck bit in row 37 of slice 1 bank 2,mbist_fail is 00010$(comma) expected 00000); \
	$(call gatesim_top,$(GATESIM_NEGATIVE)/mbist_descriptor,$$inputs,\
	  +test=mbist +vdd_sw=1 $(gatesim_stuck_descriptor),MBIST) > /dev/null; \
	$(call gatesim_refused,$(GATESIM_NEGATIVE)/mbist_descriptor,GATESIM PASS,\
	  MBIST with a stuck bit in word 37 of descriptor macro 1,mbist_fail is 10000$(comma) expected 00000); \
	cat $(GATESIM_NEGATIVE)/mbist_*/negative.txt > $(GATESIM_DIR)/mbist_netlist_negative.txt; \
	exit $$status

# address 37 of one staging macro of slice 1 reaching word 101, which the
# row marks of the staging test must show
gatesim_decoder_staging := +decoder_width=128 +decoder_scope0=u_slice1 +decoder_scope1=u_bank2 \
  +decoder_scope2=u_sram_hi +decoder_address=37 +decoder_target=101

check-mbist-decoder-negative: $(GATESIM_CELLS)/cells.f
	@status=0; inputs=$(GATESIM_DIR)/inputs/mbist_decoder_negative; \
	$(call gatesim_inputs,$$inputs,tss_slice tss_top) || exit 1; \
	$(call gatesim_top,$(GATESIM_NEGATIVE)/mbist_decoder,$$inputs,\
	  +test=mbist +vdd_sw=1 $(gatesim_decoder_staging),MBIST) > /dev/null; \
	$(call gatesim_refused,$(GATESIM_NEGATIVE)/mbist_decoder,GATESIM PASS,\
	  MBIST with address 37 of slice 1 bank 2 upper macro reaching word 101,mbist_fail is 00010$(comma) expected 00000); \
	cp $(GATESIM_NEGATIVE)/mbist_decoder/negative.txt $(GATESIM_DIR)/mbist_decoder_negative.txt; \
	exit $$status

.PHONY: check-scan-shift check-scan-shift-negative check-sw-off check-sw-off-negative check-mbist-netlist \
  check-mbist-netlist-negative check-mbist-decoder-negative check-gatesim
