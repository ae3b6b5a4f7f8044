# Readout-group partition: the specification's limits. Hardened once, placed four times in montilla_rdo.
kind = "block"
kit = "ihp-sg13g2"
cells = 58000                 # ceiling: twice the planned 29,000 cells of one partition

[limits]
ir_drop_pct = 0.6             # the partition's share of 1.6% at peak power (2% at 1.25 times peak)

[routing]
top_layer = "Metal5"          # partitions route Metal1 to Metal5
top_supply_layer = "TopMetal1"  # their grid is on Metal5 and TopMetal1

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0              # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist", "capture"]
period_ns = 7.692             # 130 MHz
uncertainty_ns = [0.05, 0.23]

# Outline at the RTL freeze

[[goal]]
figure = "die_area_um2"       # 62% utilization: 432,958 um2 of routed cells and four 256x32 SRAMs (385,067 um2) over the core, with the pin margins
max = 1340000
