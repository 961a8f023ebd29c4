# Stub-pair finder top-level limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# Half of the 3% static drop, the other half is the partitions'
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Aligner interface, north edge
[[timing.port]]
name = "stub_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# Readout interface, south edge
[[timing.port]]
name = "pair_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# AXI4-Lite, west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift at 20 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Design workload: lookups end inside the next window, no stub dropped
[[goal]]
figure = "bench_lookup_cycles"
max = 48

[[goal]]
figure = "bench_dropped_stubs"
max = 0

# Seed issue to accepted pair without conflicts
[[goal]]
figure = "bench_seed_latency"
max = 10

# Window close to its last pair at the output
[[goal]]
figure = "bench_readout_latency"
max = 200

# Outline fixed at RTL freeze: die 6,462.72 x 1,844.64 um (3.5:1, 52% utilization)
[[goal]]
figure = "die_area_um2"
min = 11920000
max = 11923000
