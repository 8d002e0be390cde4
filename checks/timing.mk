include tools/timing.mk

TIMING_BUILD := $(BUILD)/checks_timing
TIMING_CORNERS ?= SS FF

# the whole sign-off runs leave each level's exported netlist and extraction
TIMING_SLICE_SIGNOFF ?= $(BUILD)/signoff/tss_slice
TIMING_TOP_SIGNOFF ?= $(BUILD)/signoff/tss_top

# the level under test; the slice alone serves until the top is routed
TIMING_LEVEL ?= tss_top
ifeq ($(TIMING_LEVEL),tss_slice)
TIMING_MODES ?= $(tss_slice_MODES)
FLAT_NETLIST ?= $(TIMING_SLICE_SIGNOFF)/layout/final.v
FLAT_SPEF ?= $(TIMING_SLICE_SIGNOFF)/parasitics/%.spef
FLAT_SLICE_INSTANCES ?=
else
TIMING_MODES ?= $(tss_top_MODES)
FLAT_NETLIST ?= $(TIMING_TOP_SIGNOFF)/layout/final.v
FLAT_SPEF ?= $(TIMING_TOP_SIGNOFF)/parasitics/%.spef
FLAT_SLICE_INSTANCES ?= u_slice0 u_slice1 u_slice2 u_slice3
endif
# each mode's constraints, the grade's where it has its own; TIMING_SDC, with
# % for the mode, names others
TIMING_SDC ?=
timing_sdc = $(if $(TIMING_SDC),$(subst %,$(1),$(TIMING_SDC)),$(call mode_sdc,$(TIMING_LEVEL),$(1)))
FLAT_SLICE_NETLIST ?= $(TIMING_SLICE_SIGNOFF)/layout/final.v
FLAT_SLICE_SPEF ?= $(TIMING_SLICE_SIGNOFF)/parasitics/%.spef
FLAT_SLICE_VIEW_LIB ?= $(BUILD)/tss_slice/tss_slice_%.lib
FLAT_SLICE_VIEW_LEF ?= $(BUILD)/tss_slice/tss_slice.lef

# stand-in for a level that is placed but not routed: the netlist and the
# estimated wires of its database, in place of the sign-off export
FLAT_ESTIMATE_ODB ?=
ifneq ($(FLAT_ESTIMATE_ODB),)
FLAT_NETLIST := $(TIMING_BUILD)/estimate/$(TIMING_LEVEL).v
FLAT_SPEF := $(TIMING_BUILD)/estimate/$(TIMING_LEVEL).spef
endif
timing_estimate = $(if $(FLAT_ESTIMATE_ODB),$(FLAT_NETLIST))

$(TIMING_BUILD)/estimate/$(TIMING_LEVEL).v: $(FLAT_ESTIMATE_ODB) checks/timing/estimate.tcl
	@mkdir -p $(@D)
	@ODB=$(FLAT_ESTIMATE_ODB) NETLIST=$@ SPEF=$(@:.v=.spef) \
	  LIB_FILES='$(SLOW_LIBS) $(MEMORY_LIBS) $(if $(FLAT_SLICE_INSTANCES),$(subst %,SS,$(FLAT_SLICE_VIEW_LIB)))' \
	  $(call timing_command,checks/timing/estimate.tcl) > $(@D)/$(TIMING_LEVEL).log 2>&1 || \
	  { tail -5 $(@D)/$(TIMING_LEVEL).log; exit 1; }

timing_libs = $(call corner_libs,$(1)) $(MEMORY_LIBS)

# one session a mode and corner; arguments: mode, corner, results, level and slice parasitics
timing_env = TIMING_DESIGN=$(TIMING_LEVEL) MODE=$(1) CORNER=$(2) OUT_DIR=$(3) \
  TECH_LEF=$(TECH_LEF) CELL_LEFS='$(SC_LEFS) $(MEMORY_LEFS)' LIB_FILES='$(call timing_libs,$(2))' \
  TOP_NETLIST=$(FLAT_NETLIST) TOP_SPEF=$(subst %,$(2),$(4)) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(subst %,$(2),$(5)) SLICE_INSTANCES='$(FLAT_SLICE_INSTANCES)' \
  MODE_SDC=$(call timing_sdc,$(1))
flat_env = $(call timing_env,$(1),$(2),$(3),$(4),$(5)) \
  EXTRA_SDC='$(if $(FLAT_SLICE_INSTANCES),constraints/tss_slice.derate.sdc)'
timing_view_env = $(call timing_env,$(1),$(2),$(3)/view,$(4),) EXTRA_SDC= \
  SLICE_VIEW_LIB=$(subst %,$(2),$(FLAT_SLICE_VIEW_LIB)) SLICE_VIEW_LEF=$(FLAT_SLICE_VIEW_LEF)
timing_session = $(1) $(call timing_command,$(2)) > $(3).log 2>&1 || echo $$? > $(3).failed

# flat timing; arguments: results, modes, corners, level and slice parasitics
flat_timing = rm -rf $(1) && mkdir -p $(1)/view && \
  $(foreach mode,$(2),$(foreach corner,$(3),\
    { $(call timing_session,$(call flat_env,$(mode),$(corner),$(1),$(4),$(5)),checks/timing/flat_timing.tcl,$(1)/$(mode)_$(corner)); } && \
    $(if $(FLAT_SLICE_INSTANCES),\
    { $(call timing_session,$(call timing_view_env,$(mode),$(corner),$(1),$(4)),checks/timing/flat_timing.tcl,$(1)/view/$(mode)_$(corner)); } && ))) \
  $(PYTHON) checks/timing/flat_timing.py $(1) --modes $(2) --corners $(3)

FLAT_RESULTS ?= $(TIMING_BUILD)/$(TIMING_LEVEL)/flat
check-flat-timing: $(timing_estimate)
	@$(call flat_timing,$(FLAT_RESULTS),$(TIMING_MODES),$(TIMING_CORNERS),$(FLAT_SPEF),$(FLAT_SLICE_SPEF))

.PHONY: check-flat-timing

# clock tree; arguments: results, modes, corners, level and slice parasitics
clock_tree = rm -rf $(1) && mkdir -p $(1) && \
  $(foreach mode,$(2),$(foreach corner,$(3),\
    { $(call timing_session,$(call flat_env,$(mode),$(corner),$(1),$(4),$(5)),checks/timing/clock_tree.tcl,$(1)/$(mode)_$(corner)); } && )) \
  $(PYTHON) checks/timing/clock_tree.py $(1) --modes $(2) --corners $(3)

CLOCK_RESULTS ?= $(TIMING_BUILD)/$(TIMING_LEVEL)/clock
check-clock-tree: $(timing_estimate)
	@$(call clock_tree,$(CLOCK_RESULTS),$(TIMING_MODES),$(TIMING_CORNERS),$(FLAT_SPEF),$(FLAT_SLICE_SPEF))

.PHONY: check-clock-tree

# negative inputs: a copy of the slice extraction with the resistance of one
# net scaled up, which must fail each check on that net
negative_spef = $(subst %,SS,$(if $(FLAT_SLICE_INSTANCES),$(FLAT_SLICE_SPEF),$(FLAT_SPEF)))
negative_level_spef = $(if $(FLAT_SLICE_INSTANCES),$(FLAT_SPEF),$(1))
negative_slice_spef = $(if $(FLAT_SLICE_INSTANCES),$(1),$(FLAT_SLICE_SPEF))

FLAT_NEGATIVE_NET ?= upd_valid
FLAT_NEGATIVE_FACTOR ?= 1000
FLAT_NEGATIVE_RESULTS ?= $(TIMING_BUILD)/$(TIMING_LEVEL)/flat_negative
flat_negative_spef = $(TIMING_BUILD)/$(TIMING_LEVEL)/flat_negative_SS.spef
# the flat report names a net that leaves a slice by its top-level name, so
# at the top the miss must lie on a path out of a slice
flat_negative_reason = $(if $(FLAT_SLICE_INSTANCES),\
  awk -F'\t' '$$1 == "setup" && $$3 == "out" && $$4 < 0' $(FLAT_NEGATIVE_RESULTS)/func_SS.crossing.tsv | grep -q .,\
  grep -q "$(FLAT_NEGATIVE_NET) (net)" $(FLAT_NEGATIVE_RESULTS)/func_SS.setup.rpt)
check-flat-timing-negative: $(timing_estimate)
	@mkdir -p $(dir $(flat_negative_spef))
	@$(PYTHON) checks/timing/scale_spef.py $(negative_spef) $(flat_negative_spef) \
	  --net $(FLAT_NEGATIVE_NET) --factor $(FLAT_NEGATIVE_FACTOR)
	@if $(call flat_timing,$(FLAT_NEGATIVE_RESULTS),func,SS,$(call negative_level_spef,$(flat_negative_spef)),$(call negative_slice_spef,$(flat_negative_spef))) \
	  > $(FLAT_NEGATIVE_RESULTS).out 2>&1; then \
	  echo "flat timing negative: the check passed with $(FLAT_NEGATIVE_NET) scaled"; exit 1; fi
	@if grep -q "^fault:" $(FLAT_NEGATIVE_RESULTS)/result.txt; then \
	  grep "^fault:" $(FLAT_NEGATIVE_RESULTS)/result.txt | head -5; \
	  echo "flat timing negative: the check failed for another reason"; exit 1; fi
	@grep "^miss: func SS setup" $(FLAT_NEGATIVE_RESULTS)/result.txt && $(flat_negative_reason) || \
	  { echo "flat timing negative: no setup miss through $(FLAT_NEGATIVE_NET)"; exit 1; }
	@echo "flat timing negative: the check fails on setup through $(FLAT_NEGATIVE_NET), as it must"

# the clock net with the highest slew at the slow corner in the extraction
# that the negative case scales (a slice's, where the level has slices), taken
# from the passing run, so that the case meets the limit on any layout
CLOCK_NEGATIVE_SLEWS ?= $(CLOCK_RESULTS)/func_SS.slews.tsv
clock_negative_group = $(or $(firstword $(FLAT_SLICE_INSTANCES)),top)
CLOCK_NEGATIVE_FACTOR ?= 50
CLOCK_NEGATIVE_RESULTS ?= $(TIMING_BUILD)/$(TIMING_LEVEL)/clock_negative
clock_negative_spef = $(TIMING_BUILD)/$(TIMING_LEVEL)/clock_negative_SS.spef
check-clock-tree-negative: $(timing_estimate)
	@test -s $(CLOCK_NEGATIVE_SLEWS) || { echo "clock tree negative: no $(CLOCK_NEGATIVE_SLEWS); run check-clock-tree first"; exit 1; }
	@mkdir -p $(dir $(clock_negative_spef))
	@net=$$(awk -F'\t' 'NR > 1 && $$2 == "$(clock_negative_group)" && $$4 + 0 > worst { worst = $$4 + 0; net = $$3 } END { print net }' $(CLOCK_NEGATIVE_SLEWS)); \
	net=$${net#$(clock_negative_group)/}; \
	test -n "$$net" || { echo "clock tree negative: no clock net of the level in $(CLOCK_NEGATIVE_SLEWS)"; exit 1; }; \
	echo "$$net" > $(CLOCK_NEGATIVE_RESULTS).net; \
	$(PYTHON) checks/timing/scale_spef.py $(negative_spef) $(clock_negative_spef) --net $$net --factor $(CLOCK_NEGATIVE_FACTOR)
	@if $(call clock_tree,$(CLOCK_NEGATIVE_RESULTS),func,SS,$(call negative_level_spef,$(clock_negative_spef)),$(call negative_slice_spef,$(clock_negative_spef))) \
	  > $(CLOCK_NEGATIVE_RESULTS).out 2>&1; then \
	  echo "clock tree negative: the check passed with $$(cat $(CLOCK_NEGATIVE_RESULTS).net) scaled"; exit 1; fi
	@if grep -q "^fault:" $(CLOCK_NEGATIVE_RESULTS)/result.txt; then \
	  grep "^fault:" $(CLOCK_NEGATIVE_RESULTS)/result.txt | head -5; \
	  echo "clock tree negative: the check failed for another reason"; exit 1; fi
	@net=$$(cat $(CLOCK_NEGATIVE_RESULTS).net); \
	grep "^func SS clock slew .*$$net)" $(CLOCK_NEGATIVE_RESULTS)/over.txt | head -3 | grep . || \
	  { echo "clock tree negative: no slew miss on $$net"; exit 1; }; \
	echo "clock tree negative: the check fails on the clock slew of $$net, as it must"

# one spare flop of the passing run's table taken as a plain register, whose
# tied clock pin must then fail the check
CLOCK_SPARE_NEGATIVE ?= $(TIMING_BUILD)/$(TIMING_LEVEL)/clock_spare_negative
check-clock-tree-spare-negative:
	@test -s $(CLOCK_RESULTS)/func_SS.sinks.tsv || { echo "clock tree spare negative: run check-clock-tree first"; exit 1; }
	@rm -rf $(CLOCK_SPARE_NEGATIVE) && mkdir -p $(CLOCK_SPARE_NEGATIVE) && cp $(CLOCK_RESULTS)/func_SS.* $(CLOCK_SPARE_NEGATIVE)/
	@awk -F'\t' -v OFS='\t' '!done && $$3 == "spare" { $$3 = "register"; done = 1; print $$1 > "/dev/stderr" } { print }' \
	  $(CLOCK_RESULTS)/func_SS.sinks.tsv > $(CLOCK_SPARE_NEGATIVE)/func_SS.sinks.tsv 2> $(CLOCK_SPARE_NEGATIVE).pin
	@test -s $(CLOCK_SPARE_NEGATIVE).pin || { echo "clock tree spare negative: no spare flop in the table"; exit 1; }
	@if $(PYTHON) checks/timing/clock_tree.py $(CLOCK_SPARE_NEGATIVE) --modes func --corners SS > $(CLOCK_SPARE_NEGATIVE).out 2>&1; then \
	  echo "clock tree spare negative: the check passed with $$(cat $(CLOCK_SPARE_NEGATIVE).pin) as a register"; exit 1; fi
	@grep "^fault: func SS: 1 clock pins see no clock, such as $$(cat $(CLOCK_SPARE_NEGATIVE).pin)" $(CLOCK_SPARE_NEGATIVE)/result.txt || \
	  { echo "clock tree spare negative: the check failed for another reason"; exit 1; }
	@echo "clock tree spare negative: a register with its clock tied off fails the check, as it must"

.PHONY: check-flat-timing-negative check-clock-tree-negative check-clock-tree-spare-negative
