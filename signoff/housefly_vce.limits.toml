# Housefly-VCE top level: the specification's limits.

kind = "block"
kit = "ihp-sg13g2"
cells = 22000                          # twice the top's own 11,000

[limits]
ir_drop_pct = 1.5                      # half of the 3% per rail; each partition takes the other half

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 9.435                      # 105.984 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["axi_aclk"]
modes = ["func", "bist"]
period_ns = 18.87                      # 52.992 MHz, synchronous at half rate
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                       # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["tone_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.8]                  # framers adjacent

[[timing.port]]
name = ["tone_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 4.7]                 # IFFT engines across the die

[[timing.port]]
name = ["upd_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.1]                  # adaptation processor far away
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.5]                  # against the AXI clock
output_ns = [0.0, 8.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]               # test ports in mission mode
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_tone_interval_cycles"  # FIGURE tone_interval_cycles of the sustained workload
max = 8.0

[[goal]]
figure = "tone_rate_mtones_per_s"
value = "1000.0 / (bench_tone_interval_cycles * period_clk_ns)"
min = 13.24

[[goal]]
figure = "latency_over_interval_cycles" # FIGURE latency_cycles of every run, less one tone interval
value = "bench_max_latency_cycles - bench_tone_interval_cycles"
max = 12.0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

# Outline fixed at RTL freeze: 5,114 x 2,557 um, a 2:1 die over the four partitions
[[goal]]
figure = "die_area_um2"
max = 13076498.0

# Power recovery: the whole design (the top and its four partitions) on the
# sustained workload at 105.984 MHz, at most 74 mW, 10% under the 82.41 mW of
# release 1.1
[[goal]]
figure = "power_mw"
max = 74.0
