# Readout group unit tests

include ../../../tools/tools.mk

SHELL := /bin/bash

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/readout_group
SEED ?= 1
JOBS ?= 2

KIT_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(dir $(CELL_MODELS))sg13g2_udp.v \
	$(CELL_MODELS)

arbiter_FILES := $(RTL)/rdo_pkg.sv $(RTL)/clock_gate.sv $(RTL)/group_arbiter.sv tb_group_arbiter.sv
arbiter_TOP := tb_group_arbiter
arbiter_MODELS := $(dir $(CELL_MODELS))sg13g2_udp.v $(CELL_MODELS)

bist_FILES := $(RTL)/rdo_pkg.sv $(RTL)/clock_gate.sv $(RTL)/sram_2p_256x32.sv \
	$(RTL)/sram_2p_512x32.sv $(RTL)/memory_bist.sv tb_memory_bist.sv
bist_TOP := tb_memory_bist
bist_MODELS := $(KIT_MODELS)

# The wide BIST run uses the 512x32 macros of the packet buffer
bist_wide_FILES := $(bist_FILES)
bist_wide_TOP := $(bist_TOP)
bist_wide_MODELS := $(KIT_MODELS)
bist_wide_PARAMS := -GWIDE=1

group_FILES := $(RTL)/rdo_pkg.sv $(RTL)/clock_gate.sv $(RTL)/reset_synchronizer.sv \
	$(RTL)/sram_2p_256x32.sv $(wildcard $(RTL)/region_*.sv) $(RTL)/group_arbiter.sv \
	$(RTL)/memory_bist.sv $(RTL)/readout_group.sv tb_readout_group.sv
group_TOP := tb_readout_group
group_MODELS := $(KIT_MODELS)

TESTS := arbiter bist bist_wide group

DEFINES := +define+FUNCTIONAL
TIMESCALE := --timescale 1ns/1ps

.PHONY: all sim verilate $(addprefix sim-,$(TESTS)) $(addprefix verilate-,$(TESTS)) clean

all: sim verilate

sim: $(addprefix sim-,$(TESTS))

verilate: $(addprefix verilate-,$(TESTS))

# Four-state simulation
$(addprefix sim-,$(TESTS)): sim-%:
	@mkdir -p $(BUILD)/sim_$*
	@printf '%s\n' $(DEFINES) $(abspath $($*_FILES)) $($*_MODELS) > $(BUILD)/sim_$*/files.f
	@echo "simulate $* with seed $(SEED)"
	cd $(BUILD)/sim_$* && $(SIM) -f files.f $(TIMESCALE) $($*_PARAMS) --top $($*_TOP) --seed $(SEED) \
		2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

# Two-state simulation as the sign-off bench runs it
$(addprefix verilate-,$(TESTS)): verilate-%:
	@mkdir -p $(BUILD)/verilator_$*
	@echo "verilate $*"
	$(VERILATOR) --binary --timing --assert -j $(JOBS) $(TIMESCALE) $(DEFINES) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $($*_TOP) $($*_PARAMS) -Mdir $(BUILD)/verilator_$*/obj \
		$(abspath $($*_FILES)) $($*_MODELS) > $(BUILD)/verilator_$*/build.log 2>&1 \
		|| (tail -40 $(BUILD)/verilator_$*/build.log; exit 1)
	$(BUILD)/verilator_$*/obj/V$($*_TOP) +verilator+seed+$(SEED) 2>&1 | tee $(BUILD)/verilator_$*/run.log; \
		test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)
