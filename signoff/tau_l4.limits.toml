# tau_l4: limits of the four-lane derivative of tau
# The derivative is the same RTL with LANES = 4, the lane count that the
# specification plans, on an outline of its own: 1.5 wide to 1 high at 63%
# utilization of its first placement. Clocks, modes, port budgets, macro
# powers, IR drop, layers and throughput are those of the 1.47 GHz block.
# The outline is a goal on the die area, fixed at the derivative's first
# placement. The insertion window, skew, port-register window, utilization
# and Vt mix are measured by the project's own checks.
kind  = "block"
kit   = "asap7"
cells = 198000                     # ceiling, twice the estimated 99,000 placed cells at four lanes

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

# Outline fixed at the first placement: 287.604 x 191.97 um, 1.5 to 1, 63% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 55190.0
max    = 55230.0
