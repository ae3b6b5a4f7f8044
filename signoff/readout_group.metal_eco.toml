# Readout group partition after a metal-only ECO, against its base release
include = ["signoff/readout_group.limits.toml", "signoff/readout_group.modes.toml"]
design = "designs/readout_group.json"

# base: build folder of the base release; eco: folder of the ECO's outputs
[vars]
base = "build"
eco = "build/metal_eco"

[files]
synth = "$base/readout_group/synth.v"
def = "$eco/readout_group/final.def"
gds = "$eco/readout_group/final.gds"

[frozen]
start = "$base/readout_group/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO keeps every cell in its place and the partition's abstract"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
