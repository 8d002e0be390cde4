tss_slice_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
tss_slice_FLOW_SDC := constraints/tss_slice.flow.sdc
tss_slice_MODES := func shift
tss_slice_MACRO_LEFS := $(LEF_DIR)/fakeram_256x128.lef
tss_slice_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
tss_slice_KEEP_MODULES := slice_ingress slice_rotate slice_combine slice_bank slice_readout
tss_slice_BLACKBOXES :=
tss_slice_PARAMETERS :=

# floorplan
tss_slice_FLOORPLAN_OPTIONS := --utilization 54 --aspect 2.0 --repair-margin 0.06 --halo 2.0 --back-gap 4.32 --min-channel 18
tss_slice_PIN_OPTIONS := --layers M5 M3 --edge-margin 1.0 --group-gap 1.0
tss_slice_REGION_PATTERNS := u_ingress.* u_rotate.* u_combine.* u_readout.*
tss_slice_PDN := flow/pdn_slice.tcl
tss_slice_MIN_ROUTING_LAYER := M2
tss_slice_MAX_ROUTING_LAYER := M6

# placement and scan
tss_slice_PLACE_DENSITY := 0.45
tss_slice_SETUP_MARGIN_PS := 10
tss_slice_SCAN_CHAINS := 8
tss_slice_SCAN_OUT_GATE := 
tss_slice_SCAN_FIRST_CHAIN := 0
# spare groups of 13 cells, about 1% of the level's standard cells
tss_slice_SPARE_GROUPS := 23
tss_slice_EQUIV_CLOCKS := clk
tss_slice_EQUIV_CONSTANTS := 
tss_slice_EQUIV_RESET := rst_n: 0
tss_slice_CHECK_OPTIONS := --utilization 54 --utilization-tolerance 3

# picture, in um a pixel
tss_slice_IMAGE_RESOLUTION := 0.1

# clock tree and routing
tss_slice_CTS_MAX_SKEW_PS := 48
tss_slice_CTS_MAX_SLEW_PS := 70
# sign-off holds clock pins to 60 ps at the typical corner, about 80 at the slow one
tss_slice_CTS_MAX_SINK_SLEW_PS := 75
tss_slice_CTS_CLUSTER_SIZE := 16
tss_slice_CTS_CLUSTER_DIAMETER_UM := 40
tss_slice_HOLD_MARGIN_PS := 10
tss_slice_HOLD_BUFFER_PERCENT := 50
# the trial route filled the channel mouths past what detailed routing can take,
# mostly on M3 (34% of its tracks against 21% or less above), so the lower two
# layers keep a quarter of their tracks back
tss_slice_ROUTE_LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15
tss_slice_ROUTE_SETUP_FLOOR_PS := 10
# detailed routing took up to 9 ps of hold from the global routes' estimate
tss_slice_ROUTE_HOLD_MARGIN_PS := 15
tss_slice_ANTENNA_MARGIN_PCT := 10
# signal routes start at M2 and reach the cells' M1 pins by V1 only: a router
# M1 shape at a pin widens the metal around the cell's V0 (V0.M1.AUX.3 at
# sign-off), which the router's own rules don't see
tss_slice_DETAILED_BOTTOM_LAYER := M2

# the kit ships no layout of the memory, which stays an empty cell in the GDS
tss_slice_MACRO_GDS :=
tss_slice_GDS_ALLOW_EMPTY := fakeram_.*

