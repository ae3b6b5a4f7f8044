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

# Idle power over the quiet end of the workload run, with every reset released, no hit offered at any region and
# both links sending idle words. The bench prints no marker for this stretch, so the bounds are fixed times of its
# workload run. The last packet word leaves the links at 34,049 ns, and the bench's register reads begin at 35,612.5 ns.
[power]
from_ns = 34200
to_ns = 35600
