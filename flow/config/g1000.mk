# The 1.0 GHz grade: the same RTL, outlines, pins, grids and power intent as
# the 937.5 MHz grade, with settings of its own for closure
tss_slice_FLOW_SDC := constraints/g1000/tss_slice.flow.sdc
tss_top_FLOW_SDC := constraints/g1000/tss_top.flow.sdc
# the RTL as it stands, with the queue enables' reset value of release 1.2
tss_top_PARAMETERS :=
TB_DESIGN := designs/tss_top_g1000.json
# the top's fast corner times the slices by their fast view
tss_top_FAST_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/tss_slice/tss_slice_FF.lib
