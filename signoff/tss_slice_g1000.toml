include = "signoff/tss_slice_g1000.limits.toml"
design = "designs/tss_slice_g1000.json"

# the 1.0 GHz grade of the slice, built with make GRADE=g1000; -D dir=build
# times the 937.5 MHz grade's layout against this grade's constraints
[vars]
dir = "build/g1000"
base = "build"

[files]
synth = "$dir/tss_slice/1_synth.v"
def = "$dir/tss_slice/final.def"
gds = "$dir/tss_slice/final.gds"

# a drop-in for the 937.5 MHz grade's slice: the same outline, pins and
# supply straps above the signal layers
[frozen]
start = "$base/tss_slice/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M7", "V6"]
reason = "the grade replaces the 937.5 MHz slice in the chip's floorplan: its signals route on M2 to M6, so the M7 straps and their vias stay as that grade drew them"

[[mode]]
name = "func"
sdc = ["constraints/g1000/tss_slice.func.sdc"]
corners = ["SS", "TT", "FF"]

[[mode]]
name = "shift"
sdc = ["constraints/tss_slice.shift.sdc"]
corners = ["SS", "FF"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/tss_tb_pkg.sv", "tb/models/fakeram_256x128.sv"]

# port budgets derived from the grade's top
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 0.710]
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
workload = "test=workload,period_ns=1.0"

# the slice alone under the boundary rules of the top's registers
[[extra_bench]]
top = "tss_slice_tb"
files = ["tb/tss_tb_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/slice/tss_slice_tb.sv"]
plusargs = ["+test=random +period_ns=1.0", "+test=boundary +period_ns=1.0", "+test=backpressure +period_ns=1.0", "+test=reset +period_ns=1.0"]
