kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.1
macro_mw.fakeram7_2048x39 = 2.6

[timing]
max_delay_ns = 1.1976

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1976
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "db_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "db_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.048]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cpl*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_event_rate"
min = 1.0

[[goal]]
figure = "bench_post_rate"
min = 1.0

[[goal]]
figure = "bench_ack_latency_cycles"
max = 10

[[goal]]
figure = "bench_flush_cycles"
max = 1040

[[goal]]
figure = "die_area_um2"
max = 125800
