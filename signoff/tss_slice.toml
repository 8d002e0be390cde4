include = "signoff/tss_slice.limits.toml"
design = "designs/tss_slice.json"

[files]
synth = "build/tss_slice/1_synth.v"
def = "build/tss_slice/final.def"
gds = "build/tss_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tss_slice.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_slice.shift.sdc"]
corners = ["SS", "FF"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/tss_tb_pkg.sv", "tb/models/fakeram_256x128.sv"]

# port budgets derived from the top
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched by the layout flow after synthesis"

[power]
workload = "test=workload"

# the slice alone under the boundary rules of the top's registers
[[extra_bench]]
top = "tss_slice_tb"
files = ["tb/tss_tb_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/slice/tss_slice_tb.sv"]
plusargs = ["+test=random", "+test=boundary", "+test=backpressure", "+test=reset"]
