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
sources.VDD = [["M9", 18.100, 34.680], ["M9", 18.100, 84.680], ["M9", 18.100, 134.680], ["M9", 18.100, 184.680], ["M9", 18.100, 234.680], ["M9", 18.100, 284.680], ["M9", 67.700, 34.680], ["M9", 67.700, 84.680], ["M9", 67.700, 134.680], ["M9", 67.700, 184.680], ["M9", 67.700, 234.680], ["M9", 67.700, 284.680], ["M9", 117.300, 34.680], ["M9", 117.300, 84.680], ["M9", 117.300, 134.680], ["M9", 117.300, 184.680], ["M9", 117.300, 234.680], ["M9", 117.300, 284.680], ["M9", 166.900, 34.680], ["M9", 166.900, 84.680], ["M9", 166.900, 134.680], ["M9", 166.900, 184.680], ["M9", 166.900, 234.680], ["M9", 166.900, 284.680], ["M9", 216.500, 34.680], ["M9", 216.500, 84.680], ["M9", 216.500, 134.680], ["M9", 216.500, 184.680], ["M9", 216.500, 234.680], ["M9", 216.500, 284.680], ["M9", 266.100, 34.680], ["M9", 315.700, 34.680], ["M9", 365.300, 34.680], ["M9", 414.900, 34.680], ["M9", 464.500, 34.680], ["M9", 514.100, 34.680]]
sources.VDD_SW = [["M9", 272.300, 84.680], ["M9", 272.300, 134.680], ["M9", 272.300, 184.680], ["M9", 272.300, 234.680], ["M9", 272.300, 284.680], ["M9", 315.700, 84.680], ["M9", 315.700, 134.680], ["M9", 315.700, 184.680], ["M9", 315.700, 234.680], ["M9", 315.700, 284.680], ["M9", 365.300, 84.680], ["M9", 365.300, 134.680], ["M9", 365.300, 184.680], ["M9", 365.300, 234.680], ["M9", 365.300, 284.680], ["M9", 414.900, 84.680], ["M9", 414.900, 134.680], ["M9", 414.900, 184.680], ["M9", 414.900, 234.680], ["M9", 414.900, 284.680], ["M9", 464.500, 84.680], ["M9", 464.500, 134.680], ["M9", 464.500, 184.680], ["M9", 464.500, 234.680], ["M9", 464.500, 284.680], ["M9", 514.100, 84.680], ["M9", 514.100, 134.680], ["M9", 514.100, 184.680], ["M9", 514.100, 234.680], ["M9", 514.100, 284.680]]
sources.VSS = [["M9", 39.900, 9.680], ["M9", 39.900, 59.680], ["M9", 39.900, 109.680], ["M9", 39.900, 159.680], ["M9", 39.900, 209.680], ["M9", 39.900, 259.680], ["M9", 39.900, 309.680], ["M9", 89.500, 9.680], ["M9", 89.500, 59.680], ["M9", 89.500, 109.680], ["M9", 89.500, 159.680], ["M9", 89.500, 209.680], ["M9", 89.500, 259.680], ["M9", 89.500, 309.680], ["M9", 139.100, 9.680], ["M9", 139.100, 59.680], ["M9", 139.100, 109.680], ["M9", 139.100, 159.680], ["M9", 139.100, 209.680], ["M9", 139.100, 259.680], ["M9", 139.100, 309.680], ["M9", 188.700, 9.680], ["M9", 188.700, 59.680], ["M9", 188.700, 109.680], ["M9", 188.700, 159.680], ["M9", 188.700, 209.680], ["M9", 188.700, 259.680], ["M9", 188.700, 309.680], ["M9", 238.300, 9.680], ["M9", 238.300, 59.680], ["M9", 238.300, 109.680], ["M9", 238.300, 159.680], ["M9", 238.300, 209.680], ["M9", 238.300, 259.680], ["M9", 238.300, 309.680], ["M9", 294.100, 9.680], ["M9", 294.100, 59.680], ["M9", 294.100, 109.680], ["M9", 294.100, 159.680], ["M9", 294.100, 209.680], ["M9", 294.100, 259.680], ["M9", 294.100, 309.680], ["M9", 343.700, 9.680], ["M9", 343.700, 59.680], ["M9", 343.700, 109.680], ["M9", 343.700, 159.680], ["M9", 343.700, 209.680], ["M9", 343.700, 259.680], ["M9", 343.700, 309.680], ["M9", 393.300, 9.680], ["M9", 393.300, 59.680], ["M9", 393.300, 109.680], ["M9", 393.300, 159.680], ["M9", 393.300, 209.680], ["M9", 393.300, 259.680], ["M9", 393.300, 309.680], ["M9", 442.900, 9.680], ["M9", 442.900, 59.680], ["M9", 442.900, 109.680], ["M9", 442.900, 159.680], ["M9", 442.900, 209.680], ["M9", 442.900, 259.680], ["M9", 442.900, 309.680], ["M9", 492.500, 9.680], ["M9", 492.500, 59.680], ["M9", 492.500, 109.680], ["M9", 492.500, 159.680], ["M9", 492.500, 209.680], ["M9", 492.500, 259.680], ["M9", 492.500, 309.680]]
