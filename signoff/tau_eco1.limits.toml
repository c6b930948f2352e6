# tau_eco1: limits of ECO 1 on the 1.47 GHz block
# ECO 1 adds a weight memory read-back and a revision field to the register
# port on the routed database of the released tau. Its limits are those
# of the released configuration.
kind  = "block"
kit   = "asap7"
cells = 156000                     # ceiling, twice the planned 78,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip grid

[power]
macro_mw.fakeram_256x128 = 4.0     # every macro counted active
macro_mw.fakeram7_64x256 = 3.0

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_csr"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Port drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Port budgets, functional mode
[[timing.port]]
name      = "hist_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "cand_*"
modes     = ["func"]
input_ns  = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.340]
output_ns = [0.0, 0.340]
load_ff   = 10                     # consumer across a channel

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Throughput of the workload run
[[goal]]
figure = "bench_throughput_pct"
min    = 95.0

# Outline fixed at RTL freeze: 271.782 x 181.17 um, 1.5 to 1, 63% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 49200.0
max    = 49240.0
