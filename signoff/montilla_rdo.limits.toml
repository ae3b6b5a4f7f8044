# Montilla-RDO top level: the specification's limits. The four readout_group partitions are hardened blocks here.
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                 # ceiling: twice the planned 22,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0             # the top's share of 1.6% at peak power (2% at 1.25 times peak)

[routing]
top_layer = "Metal5"          # signals stay on Metal1 to Metal5, as in the partitions
top_supply_layer = "TopMetal2"  # the top adds TopMetal2 to the grid

# Clocks

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0              # scan shift, 25 MHz, on every clock
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist", "capture"]
period_ns = 7.692             # 130 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "mbist", "capture"]
period_ns = 25.0              # 40 MHz, asynchronous
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "capture"]
period_ns = 50.0              # 20 MHz, asynchronous
uncertainty_ns = [0.05, 0.23]

# Port budgets

[[timing.port]]
name = ["region_*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 2.7]         # matrix adjacent
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["timing_cmd*"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["link*_busy"]
modes = ["func", "mbist", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["link*_word*"]
modes = ["func", "mbist", "capture"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist", "capture"]
input_pct = [0.0, 50.0]       # half the register clock's period
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 20.0]       # TDO leaves on the falling edge of TCK
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]                  # every other port, and every port in scan shift: half its clock's period
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and latency, printed by the testbench

[[goal]]
figure = "bench_min_region_hit_rate"      # FIGURE region_hit_rate: the slowest region's hits taken per cycle offered in the peak burst
min = 1.0

[[goal]]
figure = "bench_max_trailer_latency_cycles"  # FIGURE trailer_latency_cycles: last frame-end to trailer at the link output, uncontended
max = 32

# Outline at the RTL freeze

[[goal]]
figure = "die_area_um2"       # four partitions of at most 1,340,000 um2, and the top's own 396,423 um2 of routed cells and four 512x32 SRAMs (602,600 um2) at 60% of the rest of the core, with the pin margins
max = 7070000
