# Farmington-OGM sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at full rate for IR analysis
[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram7_256x34 = 1.5
fakeram_256x64 = 1.5
fakeram7_64x256 = 1.5

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode
[[timing.port]]
name = ["fld_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Sustained throughput from the workload run
[[goal]]
figure = "bench_fields_per_kcycle"
min = 1000

[[goal]]
figure = "bench_allocs_per_kcycle"
min = 1000

# Outline at RTL freeze (e101c13): 47% starting utilization at 1.5:1
# (die 276.912 um x 185.760 um)
[[goal]]
figure = "die_area_um2"
max = 51440
