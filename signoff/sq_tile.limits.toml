kind = "block"
kit = "asap7"
# Planned cells of the requirements: 22,000 a tile.
cells = 22000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at RTL freeze: the scan netlist's 2,914 um2 of cells at the 52%
# starting utilization need a core of 5,604 um2, and the outline must stay
# inside the 110 x 55 um footprint.
[[goal]]
figure = "die_area_um2"
min = 5650
max = 6050
