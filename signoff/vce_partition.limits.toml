# Housefly-VCE partition: the specification's limits for one hardened partition.

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                          # twice the planned 17,000

[limits]
ir_drop_pct = 1.5                      # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 9.435                      # 105.984 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                       # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.3]

# Outline fixed at RTL freeze: 1,245.6 x 2,090.34 um gives the 54% partition utilization
[[goal]]
figure = "die_area_um2"
max = 2603728.0
