kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[goal]]
figure = "die_area_um2"
max = 31000
