kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_sw_off", "mbist"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "frag*"
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rdo*"
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "db_*"
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "func_sw_off", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.535]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_slice_ingress_min_per_kcycle"
min = 1000

[[goal]]
figure = "bench_doorbells_per_kcycle"
min = 1000

[[goal]]
figure = "bench_doorbell_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 164000
