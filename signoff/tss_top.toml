include = "signoff/tss_top.limits.toml"
design = "designs/tss_top.json"

[files]
synth = "build/tss_top/1_synth.v"
def = "build/tss_top/final.def"
gds = "build/tss_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tss_top.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/tss_top.func_sw_off.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "mbist"
sdc = ["constraints/tss_top.mbist.sdc"]
corners = ["SS", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_top.shift.sdc"]
corners = ["SS", "FF"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/tss_tb_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/tss_tb_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "tss_slice"
lef = "build/tss_slice/tss_slice.lef"
gds = "build/tss_slice/final.gds"
lib = { SS = "build/tss_slice/tss_slice_SS.lib", TT = "build/tss_slice/tss_slice_TT.lib", FF = "build/tss_slice/tss_slice_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "sw_rst_n"]
modes = ["func", "func_sw_off", "mbist"]
stages = 3
reason = "board resets asynchronous to core_clk, each taken through a three-stage tss_sync in u_reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "sw_rst_n"]
modes = ["shift"]
stages = 3
reason = "board resets asynchronous to scan_clk, each taken through a three-stage tss_sync in u_reset, whose stages stay out of the chains"

[[allow]]
what = "constant_output"
names = ["rdo0_abort", "rdo1_abort"]
reason = "slices 0 and 1 are on VDD and are reset only with the whole block, so their read-out never ends a tile with an aborted beat; the ports keep the four read-out interfaces alike"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched by the layout flow after synthesis"

[power]
workload = "test=workload"
# bump points on the M9 straps at 50 um pitch per rail, as flow/pdn_top.tcl writes
# them for this die (power_sources.toml of the floorplan stage)
sources.VDD = [["M9", 11.900, 12.500], ["M9", 11.900, 62.500], ["M9", 11.900, 112.500], ["M9", 11.900, 162.500], ["M9", 11.900, 212.500], ["M9", 11.900, 262.500], ["M9", 61.500, 12.500], ["M9", 61.500, 62.500], ["M9", 61.500, 112.500], ["M9", 61.500, 162.500], ["M9", 61.500, 212.500], ["M9", 61.500, 262.500], ["M9", 111.100, 12.500], ["M9", 111.100, 62.500], ["M9", 111.100, 112.500], ["M9", 111.100, 162.500], ["M9", 111.100, 212.500], ["M9", 111.100, 262.500], ["M9", 160.700, 12.500], ["M9", 160.700, 62.500], ["M9", 160.700, 112.500], ["M9", 160.700, 162.500], ["M9", 160.700, 212.500], ["M9", 160.700, 262.500], ["M9", 210.300, 12.500], ["M9", 210.300, 62.500], ["M9", 210.300, 112.500], ["M9", 210.300, 162.500], ["M9", 210.300, 212.500], ["M9", 210.300, 262.500], ["M9", 259.900, 12.500], ["M9", 259.900, 62.500], ["M9", 259.900, 112.500], ["M9", 259.900, 162.500], ["M9", 259.900, 212.500], ["M9", 259.900, 262.500], ["M9", 309.500, 12.500], ["M9", 365.300, 12.500], ["M9", 414.900, 12.500], ["M9", 464.500, 12.500], ["M9", 514.100, 12.500]]
sources.VDD_SW = [["M9", 309.500, 62.500], ["M9", 309.500, 112.500], ["M9", 309.500, 162.500], ["M9", 309.500, 212.500], ["M9", 309.500, 262.500], ["M9", 365.300, 62.500], ["M9", 365.300, 112.500], ["M9", 365.300, 162.500], ["M9", 365.300, 212.500], ["M9", 365.300, 262.500], ["M9", 414.900, 62.500], ["M9", 414.900, 112.500], ["M9", 414.900, 162.500], ["M9", 414.900, 212.500], ["M9", 414.900, 262.500], ["M9", 464.500, 62.500], ["M9", 464.500, 112.500], ["M9", 464.500, 162.500], ["M9", 464.500, 212.500], ["M9", 464.500, 262.500], ["M9", 514.100, 62.500], ["M9", 514.100, 112.500], ["M9", 514.100, 162.500], ["M9", 514.100, 212.500], ["M9", 514.100, 262.500]]
sources.VSS = [["M9", 39.900, 37.500], ["M9", 39.900, 87.500], ["M9", 39.900, 137.500], ["M9", 39.900, 187.500], ["M9", 39.900, 237.500], ["M9", 39.900, 287.500], ["M9", 89.500, 37.500], ["M9", 89.500, 87.500], ["M9", 89.500, 137.500], ["M9", 89.500, 187.500], ["M9", 89.500, 237.500], ["M9", 89.500, 287.500], ["M9", 139.100, 37.500], ["M9", 139.100, 87.500], ["M9", 139.100, 137.500], ["M9", 139.100, 187.500], ["M9", 139.100, 237.500], ["M9", 139.100, 287.500], ["M9", 188.700, 37.500], ["M9", 188.700, 87.500], ["M9", 188.700, 137.500], ["M9", 188.700, 187.500], ["M9", 188.700, 237.500], ["M9", 188.700, 287.500], ["M9", 238.300, 37.500], ["M9", 238.300, 87.500], ["M9", 238.300, 137.500], ["M9", 238.300, 187.500], ["M9", 238.300, 237.500], ["M9", 238.300, 287.500], ["M9", 287.900, 37.500], ["M9", 287.900, 87.500], ["M9", 287.900, 137.500], ["M9", 287.900, 187.500], ["M9", 287.900, 237.500], ["M9", 287.900, 287.500], ["M9", 337.500, 37.500], ["M9", 337.500, 87.500], ["M9", 337.500, 137.500], ["M9", 337.500, 187.500], ["M9", 337.500, 237.500], ["M9", 337.500, 287.500], ["M9", 387.100, 37.500], ["M9", 387.100, 87.500], ["M9", 387.100, 137.500], ["M9", 387.100, 187.500], ["M9", 387.100, 237.500], ["M9", 387.100, 287.500], ["M9", 436.700, 37.500], ["M9", 436.700, 87.500], ["M9", 436.700, 137.500], ["M9", 436.700, 187.500], ["M9", 436.700, 237.500], ["M9", 436.700, 287.500], ["M9", 486.300, 37.500], ["M9", 486.300, 87.500], ["M9", 486.300, 137.500], ["M9", 486.300, 187.500], ["M9", 486.300, 237.500], ["M9", 486.300, 287.500]]
