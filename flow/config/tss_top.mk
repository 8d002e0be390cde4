tss_top_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) $(wildcard rtl/top/*.sv)
tss_top_FLOW_SDC := constraints/tss_top.flow.sdc
tss_top_MODES := func func_sw_off mbist shift
tss_top_MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(BUILD)/tss_slice/tss_slice.lef
tss_top_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(BUILD)/tss_slice/tss_slice_SS.lib
tss_top_KEEP_MODULES := top_port top_config top_scoreboard top_release top_doorbell top_desc top_reset top_mbist
tss_top_BLACKBOXES := tss_slice
tss_top_PARAMETERS :=

# floorplan
tss_top_FLOORPLAN_OPTIONS := --utilization 54 --repair-margin 0.06 --halo 2.0 --slice-channel 8 --edge-margin 2 --clamp-strip 2.16 \
  --spine 52 --top-margin 1.08 --central-width 40 --region-density 0.55 --central-density 0.7
tss_top_PIN_OPTIONS := --layers M5 M3 --edge-margin 2.0 --group-gap 1.0 --central-pitch 0.2
tss_top_REGION_PATTERNS := u_port0.* u_port1.* u_port2.* u_port3.* u_scoreboard.* u_release.* u_doorbell.* u_desc.*
tss_top_PDN := flow/pdn_top.tcl
# the AND cells of slices 2 and 3's clamps, whose inputs repair leaves alone
tss_top_CLAMP_CELLS := u_port2.g_clamp.u_clamp.g_bit*.u_and u_port3.g_clamp.u_clamp.g_bit*.u_and
tss_top_MIN_ROUTING_LAYER := M2
tss_top_MAX_ROUTING_LAYER := M7

# placement and scan
tss_top_PLACE_DENSITY := 0.75
# 453 of the top's outputs came from gates with no buffer, which sign-off's
# port check fails; the slice's outputs leave registers and buffers already
tss_top_OUTPUT_BUFFER := BUFx4_ASAP7_75t_L
tss_top_SETUP_MARGIN_PS := 10
tss_top_SCAN_CHAINS := 8
tss_top_SCAN_OUT_GATE := test_mode
tss_top_SCAN_FIRST_CHAIN := 32
# spare groups of 13 cells, about 1% of the level's standard cells
tss_top_SPARE_GROUPS := 32
tss_top_EQUIV_CLOCKS := clk, scan_clk
tss_top_EQUIV_CONSTANTS := , test_mode: 0
tss_top_EQUIV_RESET := rst_n: 0, sw_rst_n: 0
tss_top_CHECK_OPTIONS :=

# picture, in um a pixel
tss_top_IMAGE_RESOLUTION := 0.25

# clock tree and routing
tss_top_CTS_MAX_SKEW_PS := 48
tss_top_CTS_MAX_SLEW_PS := 70
tss_top_CTS_MAX_SINK_SLEW_PS := 75
tss_top_CTS_CLUSTER_SIZE := 16
tss_top_CTS_CLUSTER_DIAMETER_UM := 40
# the slices' registers are balanced against the top's at both corners
tss_top_BLOCK_CLOCK_FILES := tss_slice $(BUILD)/tss_slice/tss_slice_SS.clock.txt $(BUILD)/tss_slice/tss_slice_FF.clock.txt
tss_top_HOLD_MARGIN_PS := 10
tss_top_HOLD_BUFFER_PERCENT := 50
tss_top_ROUTE_LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15 M7 0.15
# the first full pass routes the top in detail with its setup misses on the
# global routes, which stand in the run record; the slice keeps the 10 ps floor
tss_top_ROUTE_SETUP_FLOOR_PS := 100
tss_top_ROUTE_HOLD_MARGIN_PS := 15
tss_top_ANTENNA_MARGIN_PCT := 10
# the top's route met setup within 2 ps; repair on the extracted wires takes
# the last misses, with margins for what fill and sign-off's timer add
tss_top_ROUTED_REPAIR_ROUNDS := 3
tss_top_ROUTED_SETUP_MARGIN_PS := 5
tss_top_ROUTED_HOLD_MARGIN_PS := 5
# signal routes start at M2, as in the slice
tss_top_DETAILED_BOTTOM_LAYER := M2

# the slices' own layout goes into the GDS; the memories have none
tss_top_MACRO_GDS := $(BUILD)/tss_slice/final.gds
tss_top_GDS_ALLOW_EMPTY := fakeram_.*

