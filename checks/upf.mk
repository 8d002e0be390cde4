UPF_NEGATIVE := $(BUILD)/checks_upf/negative

# Each edit makes a copy of the UPF disagree with the final netlist or layout
# in one thing that the clamp check and the VDD_SW-off run take from it.
upf_edit_sense := s/-isolation_sense high/-isolation_sense low/
upf_edit_value := s/-clamp_value 0/-clamp_value 1/
upf_edit_domain := s/-elements {u_slice2 u_slice3}/-elements {u_slice2}/
upf_edit_outputs := s/ rdo_last 1 / /

upf_copy = sed '$(upf_edit_$(1))' $(CLAMP_UPF) > $(UPF_NEGATIVE)/$(1).upf && \
  if cmp -s $(CLAMP_UPF) $(UPF_NEGATIVE)/$(1).upf; then echo "upf negative: FAIL, the $(1) edit changed nothing"; exit 1; fi

# $(1) edit, $(2) the failure that the clamp check must name
upf_clamps_refuse = $(call upf_copy,$(1)) && \
  if $(call clamp_check,$(CLAMP_NETLIST),$(UPF_NEGATIVE)/clamps_$(1).txt,$(UPF_NEGATIVE)/$(1).upf) > /dev/null; then \
    echo "upf negative: FAIL, the clamp check passed the UPF with the $(1) edit"; status=1; \
  elif line=$$(grep -m1 -E "FAIL $(2)" $(UPF_NEGATIVE)/clamps_$(1).txt); then \
    echo "upf negative: PASS, the clamp check refuses the UPF with the $(1) edit: $${line\#clamps: FAIL }"; \
  else echo "upf negative: FAIL, the clamp check refused the $(1) edit for another reason"; status=1; fi

# $(1) edit, $(2) the failure that the VDD_SW-off run must show
upf_sw_off_refuse = $(call upf_copy,$(1)) && \
  $(call gatesim_top,$(UPF_NEGATIVE)/sw_off_$(1),$(GATESIM_DIR)/inputs/upf_negative,+test=sw_off,VDD_SW off,\
    $(UPF_NEGATIVE)/$(1).upf) > /dev/null; \
  { $(call gatesim_refused,$(UPF_NEGATIVE)/sw_off_$(1),GATESIM PASS,VDD_SW off with the UPF's $(1) edit,$(2)); } \
    > /dev/null; \
  head -1 $(UPF_NEGATIVE)/sw_off_$(1)/negative.txt

check-upf-negative: $(GATESIM_CELLS)/cells.f
	@status=0; rm -rf $(UPF_NEGATIVE) && mkdir -p $(UPF_NEGATIVE); \
	$(call gatesim_inputs,$(GATESIM_DIR)/inputs/upf_negative,tss_slice tss_top) || exit 1; \
	$(call upf_sw_off_refuse,sense,unknown control output); \
	$(call upf_sw_off_refuse,value,clamps off the UPF's clamp value); \
	$(call upf_clamps_refuse,sense,u_slice2/\S+ meets .* unclamped); \
	$(call upf_clamps_refuse,value,u_slice2/\S+ meets .* unclamped); \
	$(call upf_clamps_refuse,domain,u_slice3/VDD is on VDD_SW in the layout); \
	$(call upf_clamps_refuse,outputs,\S+ is clamped by \S+ in the netlist and by \S+ in the UPF); \
	cat $(UPF_NEGATIVE)/sw_off_*/negative.txt $(UPF_NEGATIVE)/clamps_*.txt > $(BUILD)/checks_upf/upf_negative.txt; \
	exit $$status

.PHONY: check-upf-negative
