# The 1.0 GHz grade: the same RTL, outlines, pins, grids and power intent as
# the 937.5 MHz grade, with settings of its own for closure
tss_slice_FLOW_SDC := constraints/g1000/tss_slice.flow.sdc
tss_top_FLOW_SDC := constraints/g1000/tss_top.flow.sdc
TB_DESIGN := designs/tss_top_g1000.json
# routing's repairs time the slices by their fast view at the fast corner;
# the clock-tree stage keeps the slow view at both, since the tree builder
# takes a block's insertion delay from the fast corner's view and then tapped
# two slices 60 ps late (runs/g1000_closure.rst)
tss_top_FAST_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/tss_slice/tss_slice_FF.lib

# outputs of the top are repaired 20 ps inside the flow's window: the flat
# analysis of attempt 5 read rdo0_data 9.6 ps below the flow, whose reference
# register took 33.5 ps of reconvergence credit against the flat one's 10.7
tss_top_OUTPUT_SETUP_MARGIN_PS := 20
