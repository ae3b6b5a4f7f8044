# Frame builder unit tests and the top-level smoke test

include ../../../tools/tools.mk

SHELL := /bin/bash

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/frame_builder
SEED ?= 1
JOBS ?= 2

# Sources that a mutant copy can replace. Give such a run its own BUILD folder below this one.
ORBIT_TABLE_RTL ?= $(RTL)/orbit_table.sv
TIMING_DECODER_RTL ?= $(RTL)/timing_decoder.sv

builder_FILES := $(addprefix $(RTL)/, \
	rdo_pkg.sv clock_gate.sv stream_pipe.sv timing_decoder.sv orbit_table.sv frame_group_buffer.sv frame_builder.sv) \
	$(CURDIR)/tb_frame_builder.sv
builder_TOP := tb_frame_builder
builder_MODELS := $(dir $(CELL_MODELS))sg13g2_udp.v $(CELL_MODELS)

smoke_FILES := $(RTL)/rdo_pkg.sv $(filter-out $(RTL)/rdo_pkg.sv,$(sort $(wildcard $(RTL)/*.sv))) \
	$(CURDIR)/tb_montilla_smoke.sv
smoke_TOP := tb_montilla_smoke
smoke_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(dir $(CELL_MODELS))sg13g2_udp.v \
	$(CELL_MODELS)

# Orbit count over its whole range
orbit_FILES := $(addprefix $(RTL)/, rdo_pkg.sv clock_gate.sv frame_group_buffer.sv frame_builder.sv) \
	$(TIMING_DECODER_RTL) $(ORBIT_TABLE_RTL) $(CURDIR)/tb_orbit_count.sv
orbit_TOP := tb_orbit_count
orbit_MODELS := $(builder_MODELS)

# Lead bound and lost state of the orbit table, with a lead narrow enough to reach
LEAD_W ?= 5
lead_FILES := $(RTL)/clock_gate.sv $(ORBIT_TABLE_RTL) $(CURDIR)/tb_orbit_lead.sv
lead_TOP := tb_orbit_lead
lead_MODELS := $(builder_MODELS)
lead_PARAMS := -GLEAD_W=$(LEAD_W)

TESTS := builder smoke orbit lead

DEFINES := +define+FUNCTIONAL
TIMESCALE := --timescale 1ns/1ps

.PHONY: all sim verilate $(addprefix sim-,$(TESTS)) $(addprefix verilate-,$(TESTS)) clean

all: sim verilate

sim: $(addprefix sim-,$(TESTS))

verilate: $(addprefix verilate-,$(TESTS))

# Four-state simulation
$(addprefix sim-,$(TESTS)): sim-%:
	@mkdir -p $(BUILD)/sim_$*
	@printf '%s\n' $(DEFINES) $($*_FILES) $($*_MODELS) > $(BUILD)/sim_$*/files.f
	@echo "simulate $* with seed $(SEED)"
	cd $(BUILD)/sim_$* && $(SIM) -f files.f $(TIMESCALE) $($*_PARAMS) --top $($*_TOP) --seed $(SEED) \
		2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

# Verilator
$(addprefix verilate-,$(TESTS)): verilate-%:
	@mkdir -p $(BUILD)/verilator_$*
	@echo "verilate $*"
	$(VERILATOR) --binary --timing --assert -j $(JOBS) $(TIMESCALE) $(DEFINES) -Wno-fatal -Wno-lint -Wno-style \
		--top-module $($*_TOP) $($*_PARAMS) -Mdir $(BUILD)/verilator_$*/obj \
		$($*_FILES) $($*_MODELS) > $(BUILD)/verilator_$*/build.log 2>&1 \
		|| (tail -40 $(BUILD)/verilator_$*/build.log; exit 1)
	$(BUILD)/verilator_$*/obj/V$($*_TOP) +verilator+seed+$(SEED) 2>&1 | tee $(BUILD)/verilator_$*/run.log; \
		test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)
