# PONAGG top level: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
# Planned size: about 15,000 cells of the top's own
cells = 15000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock, functional and scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Channel streams, framers adjoin
[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# Egress and ingress, distant fabric
[[timing.port]]
name = ["egress_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ingress_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every other port, and every port in scan shift: a quarter of the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Four channels at 2.48832 Gb/s, carried whole
[[goal]]
figure = "bench_carried_gbps"
min = 9.95

# Outline at RTL freeze: four partitions at 52% utilization, the channels
# between them and the top strip (4,161.60 x 2,203.74 um)
[[goal]]
figure = "die_area_um2"
max = 9172000
