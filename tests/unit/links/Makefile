# Packet buffer and link encoder unit tests

include ../../../tools/tools.mk

SHELL := /bin/bash

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/links
SEED ?= 1
JOBS ?= 2

SRAM_FILES := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v

buffer_FILES := $(RTL)/rdo_pkg.sv $(RTL)/clock_gate.sv $(RTL)/sram_2p_512x32.sv $(RTL)/packet_buffer.sv tb_packet_buffer.sv
buffer_TOP := tb_packet_buffer
buffer_MODELS := $(SRAM_FILES) $(dir $(CELL_MODELS))sg13g2_udp.v $(CELL_MODELS)

encoder_FILES := $(RTL)/rdo_pkg.sv $(RTL)/encoder_8b10b.sv $(RTL)/link_encoder.sv tb_link_encoder.sv
encoder_TOP := tb_link_encoder
encoder_MODELS :=

TESTS := buffer encoder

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
	cd $(BUILD)/sim_$* && $(SIM) -f files.f $(TIMESCALE) --top $($*_TOP) --seed $(SEED) \
		2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

# Two-state simulation
$(addprefix verilate-,$(TESTS)): verilate-%:
	@mkdir -p $(BUILD)/verilator_$*
	@echo "verilate $*"
	$(VERILATOR) --binary --timing --assert -j $(JOBS) $(TIMESCALE) $(DEFINES) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $($*_TOP) -Mdir $(BUILD)/verilator_$*/obj \
		$(abspath $($*_FILES)) $($*_MODELS) > $(BUILD)/verilator_$*/build.log 2>&1 \
		|| (tail -40 $(BUILD)/verilator_$*/build.log; exit 1)
	$(BUILD)/verilator_$*/obj/V$($*_TOP) +verilator+seed+$(SEED) 2>&1 | tee $(BUILD)/verilator_$*/run.log; \
		test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)
