# Readout group partition
include = ["signoff/readout_group.limits.toml", "signoff/readout_group.modes.toml"]
design = "designs/readout_group.json"

[files]
synth = "build/readout_group/synth.v"
def = "build/readout_group/final.def"
gds = "build/readout_group/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The packet buffer's macro stands in the rest of the design that the bench runs around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Power, IR drop and current density over the central-collision burst of the workload run, where every region
# takes a hit per cycle with full windows, every FIFO is active and both links send, not over its lead-in and drain
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
