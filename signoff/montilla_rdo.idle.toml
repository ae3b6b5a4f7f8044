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

# Idle power over the quiet end of the workload run, with every reset released, no hit offered at any region and
# both links sending idle words. The bench prints no marker for this stretch, so the bounds are fixed times of its
# workload run. The last packet word leaves the links at 34,049 ns, and the bench's register reads begin at 35,612.5 ns.
[power]
from_ns = 34200
to_ns = 35600
