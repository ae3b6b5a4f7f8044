# Equivalence of each level's netlists with its RTL

# eqcheck refuses paths through symbolic links and inputs in its working folder, so each job runs in the
# real build folder with its inputs one folder below

EQUIV_THREADS ?= 8
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_TEMPLATES := tools/equiv
EQUIV_NETLIST ?= $(BUILD)/$*/placed.v
# Parameters of the top for the reference, NAME=VALUE each, such as METAL_REVISION=1 after a metal-only ECO
EQUIV_PARAMETERS ?=

# Findings of the reference that leave values open: an x of the RTL may then take any value
golden_x = $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(1) && echo dont_care || echo free)

# Job file from a level's template: $(1) template, $(2) findings, $(3) job folder
equiv_job = sed -e 's|@KIT@|$(KIT)|g' -e 's|@THREADS@|$(EQUIV_THREADS)|g' -e "s|@GOLDEN_X@|$(call golden_x,$(2))|" \
  $(EQUIV_TEMPLATES)/$(1) > $(3)/job.yaml

.PHONY: $(addsuffix -equiv,$(LEVELS)) $(addsuffix -equiv-scan,$(LEVELS))

# Synthesized netlist, with the reference and stages of its own run
$(addsuffix -equiv,$(LEVELS)): %-equiv: $(BUILD)/%/synth.v
	@rm -rf $(EQUIV_DIR)/$*
	@mkdir -p $(EQUIV_DIR)/$*/in
	@cp -r $(BUILD)/$*/synth.v $(BUILD)/$*/reference.v $(BUILD)/$*/reference.v.boxes $(BUILD)/$*/stages $(EQUIV_DIR)/$*/in/
	@$(call equiv_job,$*.yaml,$(BUILD)/$*/reference.findings,$(EQUIV_DIR)/$*)
	@echo "equiv: $* synthesized netlist against the RTL"
	cd $(EQUIV_DIR)/$* && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(EQUIV_DIR)/$*/eqcheck.log; exit $$status

# Netlist with scan chains (EQUIV_NETLIST), with scan_en held low and the scan outputs taken off both sides,
# against the copy of the RTL that synthesis read, with the top's parameters of EQUIV_PARAMETERS
$(addsuffix -equiv-scan,$(LEVELS)): %-equiv-scan: $(BUILD)/%/synth.v
	@rm -rf $(EQUIV_DIR)/$*-scan
	@mkdir -p $(EQUIV_DIR)/$*-scan/in
	@$(SYNTH) ref --top $* --lib $(CELL_LIB_slow) --lib $(call sram_lib,$(SRAM_$*),slow) \
	  $(addprefix --blackbox ,$(BLACKBOX_$*)) $(addprefix -G ,$(EQUIV_PARAMETERS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/$*-scan/in/reference.findings -o $(EQUIV_DIR)/$*-scan/in/reference.v \
	  $(addprefix $(BUILD)/$*/rtl/,$(notdir $(RTL_FILES)))
	@$(PYTHON) $(EQUIV_TEMPLATES)/strip_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/$*-scan/in/netlist.v --port scan_out
	@cp -r $(BUILD)/$*/stages $(EQUIV_DIR)/$*-scan/in/
	@$(call equiv_job,$*_scan.yaml,$(EQUIV_DIR)/$*-scan/in/reference.findings,$(EQUIV_DIR)/$*-scan)
	@echo "equiv: $* netlist with scan, $(EQUIV_NETLIST), against the RTL$(if $(EQUIV_PARAMETERS), with $(EQUIV_PARAMETERS))"
	cd $(EQUIV_DIR)/$*-scan && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -1 $(EQUIV_DIR)/$*-scan/eqcheck.log; exit $$status
include tools/equiv/gating.mk

# The check of the last netlist must find a real difference: one gate swapped for another with the same pins, the
# spare cells left in place
$(addsuffix -equiv-last-fault,$(LEVELS)): %-equiv-last-fault: $(BUILD)/%/final.odb
	@mkdir -p $(BUILD)/$*/fault
	@$(PYTHON) scripts/netlist_fault.py --netlist $(BUILD)/$*/final.v --out $(BUILD)/$*/fault/final.v
	@$(MAKE) --no-print-directory $*-equiv-scan EQUIV_NETLIST=$(BUILD)/$*/fault/final.v; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "equiv: $* passed a netlist with a swapped gate"; exit 1; fi; \
	  grep -q 'NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/$*-scan/eqcheck.log \
	  || { echo "equiv: $* ended without a difference found"; exit 1; }; \
	  echo "equiv: $* found the swapped gate, as it must"

# The ECO netlist with one patch gate given another function must fail equivalence with the RTL
ECO_EQUIV_FAULT := $(BUILD)/eco_equiv_fault
ECO_EQUIV_FAULT_GATE ?= eco_read_mask
ECO_EQUIV_FAULT_CELL ?= sg13g2_a21oi_1
ECO_EQUIV_FAULT_TO ?= sg13g2_o21ai_1

eco-equiv-fault: $(BUILD)/$(TOP)/final.odb
	@mkdir -p $(ECO_EQUIV_FAULT)
	$(PYTHON) scripts/netlist_fault.py --netlist $(BUILD)/$(TOP)/final.v --cell $(ECO_EQUIV_FAULT_CELL) --to $(ECO_EQUIV_FAULT_TO) --instance $$(awk '$$1 == "$(ECO_EQUIV_FAULT_GATE)" {print $$3}' $(BUILD)/$(TOP)/mapped.txt) \
	  --out $(ECO_EQUIV_FAULT)/final.v
	@$(MAKE) --no-print-directory $(TOP)-equiv-scan EQUIV_NETLIST=$(ECO_EQUIV_FAULT)/final.v EQUIV_DIR=$$(realpath $(ECO_EQUIV_FAULT)); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'NOT-EQUIVALENT (exit 1)' $(ECO_EQUIV_FAULT)/$(TOP)-scan/eqcheck.log; then \
	    echo "eco_equiv_fault: PASSED, the patch with a wrong gate is not equivalent"; \
	  else echo "eco_equiv_fault: FAILED, the patch with a wrong gate was not refused (exit $$status)"; exit 1; fi
