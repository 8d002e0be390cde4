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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched by the layout flow after synthesis"

[power]
workload = "test=workload"
# sources.VDD, sources.VDD_SW and sources.VSS go here once the top floorplan is fixed, copied from the bump list of the grid step
