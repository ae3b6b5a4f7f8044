# Tool commands, included by every makefile of the project

# Simulation: $(call SIM_SEED,N) and $(call SIM_RANDOM_START,N,MODULE) give a seed and a random two-state start
SIM ?= poppy sim
SIM_SEED = --seed $(1)
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
VERILATOR ?= verilator

# Synthesis, layout and equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck

# Kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2
SRAM_MODELS := $(KIT)/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES := $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# Layout views, the platform's as the sign-off command reads them
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_VIEWS := $(KIT)/libs.ref/sg13g2_sram
RC_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl

# Liberty by corner: cells, then the SRAMs by their own corner names
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
sram_lef = $(SRAM_VIEWS)/lef/$(1).lef
sram_lib = $(SRAM_VIEWS)/lib/$(1)_$(SRAM_CORNER_$(2)).lib

# Sign-off command and the open tools for pictures and reading layouts
SIGNOFF ?= signoff
OPENROAD ?= openroad
PYTHON ?= python3

# Layout sessions: THREADS is the project's, set by the makefile that includes this
THREADS ?= 8
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Synthesis of one level by tools/synth.tcl, which writes $(4)/synth.v:
# $(1) top, $(2) sources, $(3) constraints, $(4) output folder, $(5) modules kept as black boxes,
# $(6) mapping effort (medium or high; empty is medium)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 2
synthesize = TOP=$(1) RTL_FILES="$(2)" SDC=$(3) OUT_DIR=$(4) BLACKBOXES="$(5)" EFFORT=$(6) THREADS=$(SYNTH_THREADS) \
  PDK_ROOT=$(PDK_ROOT) $(SYNTH) $(SYNTH_SCRIPT)
