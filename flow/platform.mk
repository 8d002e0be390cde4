PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# flops and clock cells take the first threshold
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# the staging and descriptor memories; their Liberty is a typical view only
MEMORY_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
MEMORY_LEFS := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef

PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
MIN_ROW_WIDTH := 14
SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_L
SCAN_GATE_CELL := AND2x2_ASAP7_75t_L

# small drives crowd the pins, as on the stock platform; plain flops without a
# scan twin, asynchronous flops and latches are kept out of the netlist
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*
FLOP_DONT_USE := $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)),DFF*_ASAP7_75t_$(call vt_tag,$(vt)))

# clock tree cells, in the flops' threshold
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_LEAF_BUFFER := BUFx8_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_BUFFER_PATTERN := BUF*
INPUT_BUFFER := BUFx4_ASAP7_75t_L
CLOCK_WIRE_LAYER := M5

# the kit has no antenna diode and its LEF no antenna rules, so repair can only
# report; a violation stops the route
ANTENNA_CELL :=

# fill and streaming; each threshold needs its own fillers
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
