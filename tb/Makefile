# Montilla-RDO testbench

ROOT := $(abspath ..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/tb
RTL := $(ROOT)/rtl/rdo_pkg.sv $(filter-out $(ROOT)/rtl/rdo_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
BENCH := $(addprefix $(ROOT)/tb/,rdo_tb_pkg.sv region_bfm.sv timing_bfm.sv busy_bfm.sv register_bfm.sv \
  jtag_bfm.sv link_monitor.sv montilla_rdo_tb.sv)
# SRAM macros as the sign-off configuration gives them: the bench's fault-injecting wrappers around the kit's core
MODELS := $(ROOT)/tb/sram_fault_pkg.sv $(ROOT)/tb/sram_models.sv \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(dir $(CELL_MODELS))sg13g2_udp.v $(CELL_MODELS)
RUNS := workload latency backpressure enables strobes registers resets tap window random bist fill
SEED ?= 1

# The layout under test: clk_core period and revisions, release 1.6's unless given
PERIOD_NS ?= 7.692
BASE_REVISION ?= 2
METAL_REVISION ?= 0
PLUSARGS := +period_ns=$(PERIOD_NS) +base_revision=$(BASE_REVISION) +metal_revision=$(METAL_REVISION)
BINARY := $(BUILD)/verilator/montilla_rdo_tb

.PHONY: all cases model build runs plants sim sim-random clean $(addprefix run-,$(RUNS))

all: model runs

# Regenerate the stimulus and expected sections from the reference model
cases:
	cd $(ROOT) && python3 model/make_cases.py

model:
	cd $(ROOT) && python3 -m pytest -q tests/model

$(BUILD)/files.f: $(RTL) $(BENCH) $(MODELS) Makefile
	mkdir -p $(BUILD)
	printf '%s\n' +define+FUNCTIONAL +incdir+$(ROOT)/tb $(MODELS) $(RTL) $(BENCH) > $@

build: $(BINARY)

$(BINARY): $(BUILD)/files.f $(RTL) $(BENCH) $(wildcard $(ROOT)/tb/*.svh) $(filter $(ROOT)/tb/%,$(MODELS))
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module montilla_rdo_tb \
	  -f $(BUILD)/files.f -Mdir $(BUILD)/verilator -o montilla_rdo_tb > $(BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/verilator.log; false)

# Each run starts from the project root, where the cases are found
runs: $(addprefix run-,$(RUNS))

$(addprefix run-,$(RUNS)): run-%: $(BINARY)
	@cd $(ROOT) && start=$$(date +%s.%N); \
	  $(BINARY) +test=$* $(PLUSARGS) > $(BUILD)/$*.log 2>&1; \
	  printf 'run %s: %s, %.2f s\n' $* "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/$*.log | tail -1)" \
	    "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	  grep -E '^FIGURE' $(BUILD)/$*.log || true; \
	  grep -qx 'BENCH PASS' $(BUILD)/$*.log && ! grep -q 'BENCH FAIL' $(BUILD)/$*.log

# Faults planted in copies of the RTL, each of which one run must catch with its own message
PLANT_JOBS ?= 3

plants: $(BUILD)/files.f
	cd $(ROOT) && python3 scripts/run_plants.py --files $(BUILD)/files.f --build $(BUILD)/plants \
	  --verilator "$(VERILATOR)" --period-ns $(PERIOD_NS) --base-revision $(BASE_REVISION) \
	  --metal-revision $(METAL_REVISION) --jobs $(PLANT_JOBS)

# The simulator in four states, and from a random two-state start; the seed and start-state
# options come from the tool settings as SIM_SEED and SIM_RANDOM_START. Each target goes through all its
# runs and then fails if any of them did not pass.
sim: $(BUILD)/files.f
	@cd $(ROOT) && failed=0; for run in $(RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM) -f $(BUILD)/files.f --top montilla_rdo_tb $(call SIM_SEED,$(SEED)) +test=$$run $(PLUSARGS) \
	    > $(BUILD)/sim_$$run.log 2>&1; status=$$?; \
	  printf 'sim %s: exit %s, %s, %.2f s\n' $$run $$status "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim_$$run.log | tail -1)" \
	    "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BUILD)/sim_$$run.log || failed=$$((failed + 1)); \
	done; echo "sim: $$failed of $(words $(RUNS)) runs failed"; [ $$failed -eq 0 ]

sim-random: $(BUILD)/files.f
	@test -n "$(call SIM_RANDOM_START,$(SEED),montilla_rdo)" || { echo "sim-random: SIM_RANDOM_START is not set"; false; }
	@cd $(ROOT) && failed=0; for run in resets workload; do \
	  start=$$(date +%s.%N); \
	  $(SIM) -f $(BUILD)/files.f --top montilla_rdo_tb $(call SIM_SEED,$(SEED)) \
	    $(call SIM_RANDOM_START,$(SEED),montilla_rdo) +test=$$run $(PLUSARGS) \
	    > $(BUILD)/sim_random_$$run.log 2>&1; status=$$?; \
	  printf 'sim %s from a random start: exit %s, %s, %.2f s\n' $$run $$status \
	    "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/sim_random_$$run.log | tail -1)" "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(BUILD)/sim_random_$$run.log || failed=$$((failed + 1)); \
	done; echo "sim-random: $$failed of 2 runs failed"; [ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)
