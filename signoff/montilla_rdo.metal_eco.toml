# Montilla-RDO top after a metal-only ECO, against its base release
include = ["signoff/montilla_rdo.limits.toml", "signoff/montilla_rdo.modes.toml"]
design = "design.json"

# base: build folder of the base release; eco: folder of the ECO's outputs
[vars]
base = "build"
eco = "build/metal_eco"

[files]
synth = "$base/montilla_rdo/synth.v"
def = "$eco/montilla_rdo/final.def"
gds = "$eco/montilla_rdo/final.gds"

[frozen]
start = "$base/montilla_rdo/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO keeps every cell in its place and the top's pins"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The partition is the base release's: a top ECO leaves it as it is, and its whole run is the base's
[[macro]]
name = "readout_group"
report = "$base/signoff_full/readout_group/report.json"
lef = "$base/readout_group/views/readout_group.lef"
gds = "$base/readout_group/final.gds"
lib = { slow = "$base/readout_group/views/readout_group_slow.lib", typical = "$base/readout_group/views/readout_group_typ.lib", fast = "$base/readout_group/views/readout_group_fast.lib" }

[decks]
extra_rules = false
