# amvr: limits taken from the specification
kind = "block"
kit  = "asap7"
cells = 330000                       # ceiling: twice the planned size, about 165,000 synthesized
                                     # cells at four engines (corrected from 50,000 after the first synthesis)

[limits]
ir_drop_pct = 3                      # per rail, static, at the workload's power

[routing]
top_layer        = "M7"              # reduced stack: no M8 or M9
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0        # every bank is active in the workload

# clocks, functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ref_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.40]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# port budgets, scan shift mode
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# throughput, from the workload run
[[goal]]
figure = "bench_block_cycles"        # engine-bound, window resident, four engines
max    = 52

[[goal]]
figure = "bench_stream_block_cycles" # CTU stream with window slides: one 8K30 pipe
max    = 64

# outline, fixed at RTL freeze (48% starting utilization)
[[goal]]
figure = "die_area_um2"
max    = 81003
