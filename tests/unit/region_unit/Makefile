# Region unit tests

include ../../../tools/tools.mk

SHELL := /bin/bash

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/region_unit
SEED ?= 1
TRANSFERS ?= 3000
JOBS ?= 2
DEPTHS ?= 4 16

SOURCES := $(RTL)/rdo_pkg.sv $(RTL)/clock_gate.sv $(RTL)/sram_2p_256x32.sv $(RTL)/region_fifo.sv $(RTL)/region_window.sv \
	$(RTL)/region_unit.sv $(abspath region_model.sv tb_region_unit.sv)
MODELS := $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(dir $(CELL_MODELS))sg13g2_udp.v $(CELL_MODELS)
DEFINES := +define+FUNCTIONAL
TIMESCALE := --timescale 1ns/1ps
TOP := tb_region_unit
ARGS := +seed=$(SEED) +transfers=$(TRANSFERS)

.PHONY: all sim verilate $(addprefix sim-,$(DEPTHS)) $(addprefix verilate-,$(DEPTHS)) clean

all: sim verilate

sim: $(addprefix sim-,$(DEPTHS))

verilate: $(addprefix verilate-,$(DEPTHS))

# Four-state simulation, one run per window depth
$(addprefix sim-,$(DEPTHS)): sim-%:
	@mkdir -p $(BUILD)/sim_$*
	@printf '%s\n' $(DEFINES) $(SOURCES) $(MODELS) > $(BUILD)/sim_$*/files.f
	@echo "simulate the region unit at depth $* with seed $(SEED)"
	cd $(BUILD)/sim_$* && $(SIM) -f files.f $(TIMESCALE) -GDEPTH=$* --top $(TOP) --seed $(SEED) $(ARGS) \
		2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

# Two-state simulation as the sign-off bench runs it
$(addprefix verilate-,$(DEPTHS)): verilate-%:
	@mkdir -p $(BUILD)/verilator_$*
	@echo "verilate the region unit at depth $*"
	$(VERILATOR) --binary --timing --assert -j $(JOBS) $(TIMESCALE) $(DEFINES) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $(TOP) -GDEPTH=$* -Mdir $(BUILD)/verilator_$*/obj $(SOURCES) $(MODELS) \
		> $(BUILD)/verilator_$*/build.log 2>&1 || (tail -40 $(BUILD)/verilator_$*/build.log; exit 1)
	$(BUILD)/verilator_$*/obj/V$(TOP) +verilator+seed+$(SEED) $(ARGS) 2>&1 | tee $(BUILD)/verilator_$*/run.log; \
		test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)
