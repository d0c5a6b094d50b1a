kind = "block"
kit = "asap7"
cells = 170000                      # ceiling, twice the estimate of 85,000

[timing]
max_delay_ns = 0.678                # one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.678168                # 1474.56 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"        # neighbouring blocks' port drivers
load_ff = 4.0

[limits]
ir_drop_pct = 3

[power]
corner = "SS"                       # targets stand at SS, 0.63 V, 100 C
macro_mw = { fakeram7_256x32 = 1.5, fakeram7_128x64 = 1.5, fakeram7_64x256 = 3.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_block_cycles"
max = 3072

[[goal]]
figure = "bench_max_latency_cycles"
max = 6144

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 89184                         # outline frozen with the RTL: bounding box 340.524 by 261.900 um
