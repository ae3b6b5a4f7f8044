# Montilla-RDO top level
include = ["signoff/montilla_rdo.limits.toml", "signoff/montilla_rdo.modes.toml"]
design = "design.json"

[files]
synth = "build/montilla_rdo/synth.v"
def = "build/montilla_rdo/final.def"
gds = "build/montilla_rdo/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "readout_group"
lef = "build/readout_group/views/readout_group.lef"
gds = "build/readout_group/final.gds"
lib = { slow = "build/readout_group/views/readout_group_slow.lib", typical = "build/readout_group/views/readout_group_typ.lib", fast = "build/readout_group/views/readout_group_fast.lib" }

# The top's core is over 7 mm2, where the kit's extra rules run for hours on one core. A release leaves them
# out above 10,000 cells as well; the partition's runs keep them.
[decks]
extra_rules = false

# Power, IR drop and current density over the central-collision burst of the workload run, where every region
# takes a hit per cycle with full windows, every FIFO is active and both links send, not over its lead-in and drain
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
