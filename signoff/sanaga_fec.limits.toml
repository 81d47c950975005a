# sanaga_fec: the top level of the Sanaga-FEC RaptorQ encoder
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                    # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                # half of the 3% static drop, each slice takes the other half

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5               # crossings and asynchronous inputs

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.533                # 117.19 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0                 # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.26]

# Packet-engine ingress, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.84]
output_ns = [0.0, 3.84]

# Framer egress, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.55]
output_ns = [0.0, 5.55]

# APB and test on the south edge, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_repair_cycles_per_beat"
max = 4.0

[[goal]]
figure = "bench_source_cycles_per_beat"
max = 1.0

# Outline fixed at RTL freeze: 3,840 x 2,560 um, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 9830400
