# PONAGG channel partition: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
# Planned size: about 16,000 cells a partition
cells = 16000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: 52% utilization (1,020.48 x 1,640.52 um)
[[goal]]
figure = "die_area_um2"
max = 1675000
