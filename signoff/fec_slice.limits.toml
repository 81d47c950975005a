# fec_slice: one of the four byte-sliced partitions of Sanaga-FEC
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                    # twice the planned 14,000

[limits]
ir_drop_pct = 1.5                # half of the 3% static drop, the top takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.533                # 117.19 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

# Outline fixed at RTL freeze: 2,772 x 600 um, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1663200
