kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
load_ff = 2.0

[[timing.port]]
name = "verdict_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 8.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 4.0

[[goal]]
figure = "bench_accepted"
min = 10000

[[goal]]
figure = "bench_windows_closed"
min = 16

[[goal]]
figure = "bench_latency_cycles"
max = 16

[[goal]]
figure = "descriptor_rate"
value = "bench_accepted / (bench_cycles - 4 * bench_windows_closed)"
min = 0.999

[[goal]]
figure = "die_area_um2"
max = 20500
