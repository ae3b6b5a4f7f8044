# Clock gating proofs: each gated unit against its release 1.2 RTL
#
# The reference is the unit as release 1.2 wrote it (tests/gating/release_1_2/UNIT.sv), the candidate the
# gated unit synthesized under tests/gating/UNIT_proof.sv, which holds scan_en low and has the release 1.2
# ports. Registers are free and every clock gate is read as a cell, so a pass shows that no port of the unit
# sees a difference in any cycle, from any start of the candidate.

GATED_UNITS := region_window region_fifo group_arbiter frame_group_buffer packet_buffer orbit_table register_file
GATING_DIR = $(realpath $(BUILD))/gating
GATING_LIB := $(CELL_LIB_slow)

# Reference of each unit: its release 1.2 RTL, or, for a unit whose function has changed since, release 1.2's
# ungated RTL with the change (tests/gating/ungated/UNIT.sv)
GATING_CHANGED_UNITS := orbit_table
gating_reference = tests/gating/$(if $(filter $(1),$(GATING_CHANGED_UNITS)),ungated,release_1_2)/$(1).sv

# Modules below each unit, unchanged since release 1.2, and the macros they hold
GATING_SOURCES_region_fifo := rtl/sram_2p_256x32.sv
GATING_SOURCES_packet_buffer := rtl/sram_2p_512x32.sv
GATING_MACROS_region_fifo := RM_IHPSG13_2P_256x32_c2_bm_bist
GATING_MACROS_packet_buffer := RM_IHPSG13_2P_512x32_c2_bm_bist
gating_libs = $(GATING_LIB) $(foreach macro,$(GATING_MACROS_$(1)),$(call sram_lib,$(macro),slow))

# Proof of one unit: $(1) unit, $(2) the gated RTL of the unit, $(3) job folder
define gating_proof
	@rm -rf $(3)
	@mkdir -p $(3)/in
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call gating_libs,$(1))) $(addprefix --blackbox ,$(GATING_MACROS_$(1))) \
	  --findings $(3)/in/reference.findings -o $(3)/in/reference.v \
	  rtl/rdo_pkg.sv $(GATING_SOURCES_$(1)) $(call gating_reference,$(1)) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
	@$(SYNTH) --top $(1)_proof $(addprefix --lib ,$(call gating_libs,$(1))) --threads 2 --same-polarity \
	  --stages $(3)/in/stages -o $(3)/in/netlist.v \
	  rtl/rdo_pkg.sv rtl/clock_gate.sv $(GATING_SOURCES_$(1)) $(2) tests/gating/$(1)_proof.sv > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
	@sed -e 's|@UNIT@|$(1)|g' -e "s|@LIBS@|$(foreach lib,$(call gating_libs,$(1)),'$(lib)',)|" -e 's|,\]|]|' \
	  tools/equiv/gating.yaml > $(3)/job.yaml
	@echo "gating: $(1) gated against $(call gating_reference,$(1)), $$(grep -c sg13g2_slgcp $(3)/in/netlist.v) clock gates"
	@cd $(3) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(3)/eqcheck.log; exit $$status
endef

.PHONY: gating-proofs $(addprefix gating-proof-,$(GATED_UNITS)) gating-proof-fault
gating-proofs: $(addprefix gating-proof-,$(GATED_UNITS))

$(addprefix gating-proof-,$(GATED_UNITS)): gating-proof-%:
	$(call gating_proof,$*,rtl/$*.sv,$(GATING_DIR)/$*)

# The proof must fail on a gate whose enable has lost one condition: the arbiter's word gate opens on a found
# head without the credit check
GATING_FAULT_UNIT := group_arbiter
GATING_FAULT_FROM := .enable(send)
GATING_FAULT_TO := .enable(found)

gating-proof-fault:
	@mkdir -p $(GATING_DIR)/fault_rtl
	@grep -qF '$(GATING_FAULT_FROM)' rtl/$(GATING_FAULT_UNIT).sv || { echo "gating: fault site not found"; exit 1; }
	@sed 's/$(GATING_FAULT_FROM)/$(GATING_FAULT_TO)/' rtl/$(GATING_FAULT_UNIT).sv > $(GATING_DIR)/fault_rtl/$(GATING_FAULT_UNIT).sv
	@$(MAKE) --no-print-directory gating-proof-fault-run; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "gating: the proof passed a gate with a condition removed"; exit 1; fi; \
	  grep -q 'NOT-EQUIVALENT (exit 1)' $(GATING_DIR)/fault/eqcheck.log \
	  || { echo "gating: the faulty gate ended without a difference found"; exit 1; }; \
	  echo "gating: the proof found the gate with a condition removed, as it must"

.PHONY: gating-proof-fault-run
gating-proof-fault-run:
	$(call gating_proof,$(GATING_FAULT_UNIT),$(GATING_DIR)/fault_rtl/$(GATING_FAULT_UNIT).sv,$(GATING_DIR)/fault)
