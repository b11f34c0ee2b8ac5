kind = "block"
kit = "asap7"
cells = 96000                      # twice the 48,000-cell estimate

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 1.0

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS

[[timing.port]]
name = ["vec_*", "luma_*", "col_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ref_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["fld_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "capture", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_ctu_cycles"
max = 2048

[[goal]]
figure = "bench_max_decision_latency"
max = 12

# OUTLINE
# Fixed at RTL freeze: die 267.203 x 168.502 um (45,024.2 um2), 1.6:1 at 53% starting utilization.
# The bounds allow less than one placement site column either way.

[[goal]]
figure = "die_area_um2"
min = 45020
max = 45029
