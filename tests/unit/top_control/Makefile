# Registers, register port, TAP and BIST sequencer unit tests

include ../../../tools/tools.mk

SHELL := /bin/bash

ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/top_control
SEED ?= 1
JOBS ?= 2

CONTROL_FILES := $(CELL_PRIMITIVES) $(CELL_MODELS) $(RTL)/rdo_pkg.sv $(RTL)/clock_gate.sv $(RTL)/synchronizer.sv $(RTL)/reset_synchronizer.sv \
	$(RTL)/register_bridge.sv $(RTL)/register_file.sv $(RTL)/jtag_tap.sv $(RTL)/bist_sequencer.sv \
	$(RTL)/revision_bit.sv $(RTL)/top_control.sv

registers_FILES := $(CONTROL_FILES) tb_register_port.sv
registers_TOP := tb_register_port

tap_FILES := $(CONTROL_FILES) tb_tap.sv
tap_TOP := tb_tap

# The same benches with synchronizers that resolve a change one cycle late at random
MODEL_FILES := $(filter-out $(RTL)/synchronizer.sv,$(CONTROL_FILES)) synchronizer_model.sv

registers_jitter_FILES := $(MODEL_FILES) tb_register_port.sv
registers_jitter_TOP := tb_register_port

tap_jitter_FILES := $(MODEL_FILES) tb_tap.sv
tap_jitter_TOP := tb_tap

TESTS := registers tap registers_jitter tap_jitter

TIMESCALE := --timescale 1ns/1ps

.PHONY: all sim verilate $(addprefix sim-,$(TESTS)) $(addprefix verilate-,$(TESTS)) clean

all: sim verilate

sim: $(addprefix sim-,$(TESTS))

verilate: $(addprefix verilate-,$(TESTS))

# Four-state simulation
$(addprefix sim-,$(TESTS)): sim-%:
	@mkdir -p $(BUILD)/sim_$*
	@printf '%s\n' $(abspath $($*_FILES)) > $(BUILD)/sim_$*/files.f
	@echo "simulate $* with seed $(SEED)"
	cd $(BUILD)/sim_$* && $(SIM) -f files.f $(TIMESCALE) --top $($*_TOP) --seed $(SEED) \
		2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0

# Two-state simulation from a random start state
$(addprefix verilate-,$(TESTS)): verilate-%:
	@mkdir -p $(BUILD)/verilator_$*
	@echo "verilate $*"
	$(VERILATOR) --binary --timing --assert -j $(JOBS) $(TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
		--x-initial unique --x-assign unique \
		--top-module $($*_TOP) -Mdir $(BUILD)/verilator_$*/obj \
		$(abspath $($*_FILES)) > $(BUILD)/verilator_$*/build.log 2>&1 \
		|| (tail -40 $(BUILD)/verilator_$*/build.log; exit 1)
	$(BUILD)/verilator_$*/obj/V$($*_TOP) +verilator+seed+$(SEED) +verilator+rand+reset+2 2>&1 \
		| tee $(BUILD)/verilator_$*/run.log; test $${PIPESTATUS[0]} -eq 0

clean:
	rm -rf $(BUILD)
