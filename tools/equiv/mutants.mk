# Mutant proofs: each survivor of the mutant check proved against its unit from reset
#
# tests/mutants/mutants.yaml lists the jobs and tests/mutants/mutant_proof.py runs one: Yosys builds the unit
# with and without the mutant, both start alike, the reset is held as the interface allows, and SymbiYosys
# proves that every output and macro access agrees in every cycle. eqcheck's reset mode was tried first and
# gave no answer (mutant-reset-equivalence keeps that run).

MUTANT_DIR = $(BUILD)/mutproofs
MUTANT_LIST := tests/mutants/mutants.yaml
MUTANT_PROOF = $(PYTHON) tests/mutants/mutant_proof.py --list $(MUTANT_LIST) --build $(MUTANT_DIR) \
  --sram-models $(SRAM_MODELS) --threads 2
mutant_jobs = $(shell $(PYTHON) tests/mutants/mutant_proof.py --list $(MUTANT_LIST) --names $(1))

# The bench kills this mutant of the FIFO (test=latency), so the FIFO's proof must find it
MUTANT_FAULT_JOB := fifo_queue_load_region1
MUTANT_FAULT := fifo_bypass_free

# A marker made current must fail the held frame end checks, which are proved by k-induction
MUTANT_INDUCTION_FAULT_JOB := unit_held_end
MUTANT_INDUCTION_FAULT := window_marker_current

.PHONY: mutant-proofs mutant-weaknesses mutant-proof-fault mutant-proof-faults-all mutant-reset-equivalence
mutant-proofs:
	@rm -f $(MUTANT_DIR)/proved.txt
	@mkdir -p $(MUTANT_DIR)
	@for job in $(call mutant_jobs,proved); do \
	  $(MUTANT_PROOF) --job $$job --expect proved; \
	  cat $(MUTANT_DIR)/$$job/result >> $(MUTANT_DIR)/proved.txt 2>/dev/null || echo "$$job error 0" >> $(MUTANT_DIR)/proved.txt; \
	done
	@echo "mutant-proofs: job, verdict, seconds"
	@column -t $(MUTANT_DIR)/proved.txt
	@! grep -qv " proved " $(MUTANT_DIR)/proved.txt

# Survivors that a port can show: each ends with the counterexample that a test needs
mutant-weaknesses:
	@for job in $(call mutant_jobs,differs); do $(MUTANT_PROOF) --job $$job --expect differs || exit 1; done

mutant-proof-%:
	$(MUTANT_PROOF) --job $* --expect $$($(PYTHON) tests/mutants/mutant_proof.py --list $(MUTANT_LIST) --expected $*)

mutant-proof-fault:
	@$(MUTANT_PROOF) --job $(MUTANT_FAULT_JOB) --mutant $(MUTANT_FAULT) --expect differs \
	  || { echo "mutant-proof-fault: the proof did not find the mutant that the bench kills"; exit 1; }
	@echo "mutant-proof-fault: the proof found the mutant that the bench kills, as it must"
	@$(MUTANT_PROOF) --job $(MUTANT_INDUCTION_FAULT_JOB) --mutant $(MUTANT_INDUCTION_FAULT) --expect differs \
	  || { echo "mutant-proof-fault: the held frame end checks missed the current marker"; exit 1; }
	@echo "mutant-proof-fault: the held frame end checks found the current marker, as they must"

# Every fault that names its job, each to end as listed; outside CI
mutant-proof-faults-all:
	@rm -f $(MUTANT_DIR)/faults.txt
	@mkdir -p $(MUTANT_DIR)
	@for entry in $$($(PYTHON) tests/mutants/mutant_proof.py --list $(MUTANT_LIST) --faults); do \
	  job=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; expect=$${rest#*:}; \
	  $(MUTANT_PROOF) --job $$job --mutant $$fault --expect $$expect > /dev/null \
	    && echo "$$job-$$fault $$expect as listed" >> $(MUTANT_DIR)/faults.txt \
	    || echo "$$job-$$fault not $$expect: see $(MUTANT_DIR)/$$job-$$fault" >> $(MUTANT_DIR)/faults.txt; \
	  cat $(MUTANT_DIR)/$$job-$$fault/result >> $(MUTANT_DIR)/faults.txt 2>/dev/null; \
	done
	@cat $(MUTANT_DIR)/faults.txt
	@! grep -q " not " $(MUTANT_DIR)/faults.txt

# The equivalence checker's sequential mode from reset on the first FIFO job, kept as the record of what it gives
MUTANT_CHECKER_DIR = $(realpath $(BUILD))/mutproofs/checker_reset
MUTANT_CHECKER_LIBS := $(CELL_LIB_slow) $(call sram_lib,RM_IHPSG13_2P_256x32_c2_bm_bist,slow)

# The wrapper's input rules are boxes without outputs here, since the checker holds the reset itself
MUTANT_CHECKER_RULES := tests/mutants/rule_boxes.v
MUTANT_CHECKER_BOXES := --blackbox RM_IHPSG13_2P_256x32_c2_bm_bist --blackbox reset_rule --blackbox rule_implies

mutant-reset-equivalence:
	@rm -rf $(MUTANT_CHECKER_DIR)
	@mkdir -p $(MUTANT_CHECKER_DIR)/in
	@$(MUTANT_PROOF) --job $(MUTANT_FAULT_JOB) --write-mutant $(MUTANT_CHECKER_DIR)/mutant
	@$(SYNTH) ref --top region_fifo_arbiter_reset_proof $(addprefix --lib ,$(MUTANT_CHECKER_LIBS)) \
	  $(MUTANT_CHECKER_BOXES) -G REGION=1 -o $(MUTANT_CHECKER_DIR)/in/reference.v \
	  rtl/rdo_pkg.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv rtl/region_fifo.sv rtl/group_arbiter.sv \
	  $(MUTANT_CHECKER_RULES) tests/mutants/region_fifo_arbiter_reset_proof.sv > $(MUTANT_CHECKER_DIR)/reference.log 2>&1 \
	  || { tail -20 $(MUTANT_CHECKER_DIR)/reference.log; exit 1; }
	@$(SYNTH) --top region_fifo_arbiter_reset_proof $(addprefix --lib ,$(MUTANT_CHECKER_LIBS)) --threads 2 \
	  $(MUTANT_CHECKER_BOXES) --same-polarity -G REGION=1 --stages $(MUTANT_CHECKER_DIR)/in/stages \
	  -o $(MUTANT_CHECKER_DIR)/in/netlist.v rtl/rdo_pkg.sv rtl/clock_gate.sv rtl/sram_2p_256x32.sv \
	  $(MUTANT_CHECKER_DIR)/mutant/region_fifo.sv rtl/group_arbiter.sv $(MUTANT_CHECKER_RULES) \
	  tests/mutants/region_fifo_arbiter_reset_proof.sv > $(MUTANT_CHECKER_DIR)/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_CHECKER_DIR)/synth.log; exit 1; }
	@sed -e "s|@LIBS@|$(foreach lib,$(MUTANT_CHECKER_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
	  tools/equiv/mutants_reset.yaml > $(MUTANT_CHECKER_DIR)/job.yaml
	@echo "mutant-reset-equivalence: $(MUTANT_FAULT_JOB) in the equivalence checker's reset mode"
	@cd $(MUTANT_CHECKER_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; tail -1 $(MUTANT_CHECKER_DIR)/eqcheck.log
