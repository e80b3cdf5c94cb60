# Braniewo-CMD slice: sign-off limits from the specification

kind  = "block"
kit   = "asap7"
cells = 160000                  # planned size, corrected from the first synthesis: the base
                                # gave 143,230 logic cells (the specification's 50,000 was an
                                # estimate), and the final drop adds about 8%

[limits]
ir_drop_pct = 3                 # static drop on each supply net

[routing]
top_layer = "M7"                # signal routing on M1 to M7

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["core_clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name      = ["bs_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["hp_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["lat_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput and loop, from the sustained workload
[[goal]]
figure = "bench_cycles_per_position"
max    = 48.0

[[goal]]
figure = "bench_max_loop_cycles"
max    = 40

# Outline fixed at RTL freeze (die 370.818 x 232.200 um); the final drop
# keeps it
[[goal]]
figure = "die_area_um2"
max    = 86104
