# Kersantite-HME sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# Macro power assumed for static IR drop
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_256x128 = 3.0

# Functional clocks
# 1.2 GHz grade; the 1.125 GHz grade is release 1.4
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_dram"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.100]

# Scan shift clocks, 100 MHz on every clock pin
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_dram"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Functional port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["host_*", "dir_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "flash_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift port budgets
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clocks included, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the sustained workload: one access per core cycle
[[goal]]
figure = "bench_accesses_per_kcycle"
min = 1000

# Outline frozen with the RTL: die 223.344 x 149.040 um, the 3:2 rectangle
# that 56% starting utilization gives
[[goal]]
figure = "die_area_um2"
min = 33280
max = 33290
