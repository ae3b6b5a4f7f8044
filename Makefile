# Montilla-RDO build

include tools/tools.mk

THREADS ?= 8
BUILD ?= build
PARTITION := readout_group
TOP := montilla_rdo
LEVELS := $(PARTITION) $(TOP)
STAGES := synth floorplan pdn place cts route eco finish
CORNERS := slow typ fast

RTL_FILES := rtl/rdo_pkg.sv $(filter-out rtl/rdo_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The base release's layouts are rebuilt from its own copies of the RTL files that changed since, each in its place
RTL_OVERLAY ?=
ifneq ($(RTL_OVERLAY),)
RTL_FILES := $(foreach file,$(RTL_FILES),$(or $(wildcard $(RTL_OVERLAY)/$(notdir $(file))),$(file)))
endif

# Period of clk_core outside shift, in ns: the specification's 7.692 ns (130 MHz). Another value times a trial of a
# faster speed grade in a build folder of its own (Montilla-RDO specification, section Speed grade 150 MHz). The
# constraints, synthesis and every layout session read it from the environment.
CORE_PERIOD ?= 7.692
export CORE_PERIOD

# Constraints of each level; both source the common files of their folder
SDC_$(PARTITION) ?= constraints/$(PARTITION).sdc
SDC_$(TOP) ?= constraints/$(TOP).sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Macros of each level
SRAM_$(PARTITION) := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_$(TOP) := RM_IHPSG13_2P_512x32_c2_bm_bist
BLACKBOX_$(PARTITION) :=
BLACKBOX_$(TOP) := $(PARTITION)

# Metal-only releases: a level listed in METAL_ECO_LEVELS is laid out as a metal-only ECO of the base release's
# routed level, rebuilt from this checkout with the base's copies of the RTL files that changed since and checked
# against the checksums of its recorded layouts. Release 1.6 is a base-layer release and lays out both levels from
# this checkout. Release 1.5.1's ECO of the top (its patch below, on release 1.5) runs in make signoff at commit
# 12eb500, whose RTL the overlay turns back into release 1.5's.
BASE_RELEASE := base/release_1_5
BASE_BUILD = $(BUILD)/base_1_5
METAL_ECO_LEVELS ?=
METAL_ECO_PATCH_$(TOP) := flow/$(TOP)/metal_eco_1_5_1.patch
# Spare registers in use, outside the scan chains (Montilla-RDO integration notes, section Metal-only ECO)
METAL_ECO_UNSCANNED_$(TOP) := spare_g17_dfrbpq_1_0
METAL_ECO_FILES := scripts/eco_patch.py scripts/revision_eco.py scripts/eco_map.py scripts/eco_changes.py \
  scripts/flat_netlist.py scripts/layout_files.py scripts/merge_gds.py scripts/compare_base_layers.py \
  flow/lib/metal_eco.tcl tools/metal_eco.mk

# Mapping effort of synthesis. The partition's synthesized logic and buffers are 42% of its routed standard-cell
# area (185,600 of 442,100 um2 in release 1.3.1), and the high effort maps them in 10,900 um2 less (3.1% of the
# synthesized area, most of it in the region windows) with every path still met (Runs, Partition area). The top keeps the medium effort, since its own area is under the specification's
# utilization already.
SYNTH_EFFORT_$(PARTITION) := high
SYNTH_EFFORT_$(TOP) := medium

# Path classes: the stage, the modes, the setup margin (5% of the period) and the slack under which endpoints are
# listed
PATHS_STAGE ?= final
PATHS_MODES ?= func mbist shift capture
PATHS_SLACK_MAX ?= 2.0
PATHS_MARGIN ?= $(shell awk "BEGIN { printf \"%.3f\", $(CORE_PERIOD) / 20 }")

# Pictures wide enough to show the rows: about 1.5 um a pixel
PICTURE_WIDTH_$(PARTITION) := 1600
PICTURE_WIDTH_$(TOP) := 4000

# Views of the hardened partition that the top reads, from its routed database
ABSTRACT_FROM ?= final
PARTITION_VIEWS := $(BUILD)/$(PARTITION)/views
PARTITION_LEF := $(PARTITION_VIEWS)/$(PARTITION).lef
partition_lib = $(PARTITION_VIEWS)/$(PARTITION)_$(1).lib

# Corners timed together from the clock tree on: setup binds at the slow one, hold at the fast one
CLOSING_CORNERS := slow fast

# Layout and macro GDS for the merge, by KLayout's Python
GDS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
CELL_GDS := $(KIT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
sram_gds = $(SRAM_VIEWS)/gds/$(1).gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

.PHONY: all model clean check pictures early timing utilization outline abstract area-table flat-paths FORCE
.DELETE_ON_ERROR:

all: finish pictures check utilization

model:
	$(MAKE) -C model/protocol

# Rewrite a digest only when the content that it covers changes, so that the stages behind it follow content, not dates:
# $(1) files, $(2) settings
define digest
@mkdir -p $(@D)
@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# One layout session at a time, across make calls too, and one sign-off run
layout_lock = flock $(BUILD)/.layout.lock
signoff_lock = flock $(BUILD)/.signoff.lock

# Settings that every layout session reads
export TECH_LEF CELL_LEF RC_SETTINGS RC_RULES
export FLOW_LIB := flow/lib
# The landing gates and the metal-only ECO only read final databases, so their procedures stay out of the stages'
# digests
FLOW_LIB_FILES := $(filter-out flow/lib/gates.tcl flow/lib/metal_eco.tcl,$(sort $(wildcard flow/lib/*.tcl)))

define level_rules
$(1)_LEFS := $(call sram_lef,$(SRAM_$(1))) $(if $(BLACKBOX_$(1)),$(PARTITION_LEF))
$(1)_LIBS_slow := $(CELL_LIB_slow) $(call sram_lib,$(SRAM_$(1)),slow) $(if $(BLACKBOX_$(1)),$(call partition_lib,slow))
$(1)_LIBS_typ := $(CELL_LIB_typ) $(call sram_lib,$(SRAM_$(1)),typ) $(if $(BLACKBOX_$(1)),$(call partition_lib,typ))
$(1)_LIBS_fast := $(CELL_LIB_fast) $(call sram_lib,$(SRAM_$(1)),fast) $(if $(BLACKBOX_$(1)),$(call partition_lib,fast))
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILES="$$(SDC_$(1))" SDC_MODE=flow CORE_PERIOD=$(CORE_PERIOD) EXTRA_LEFS="$$($(1)_LEFS)" \
  LIBS_slow="$$($(1)_LIBS_slow)" LIBS_typ="$$($(1)_LIBS_typ)" LIBS_fast="$$($(1)_LIBS_fast)"
$(1)_FLOW = $$(FLOW_LIB_FILES) flow/$(1)/setup.tcl scripts/scale_spef.py
$(1)_GDS := $(CELL_GDS) $(call sram_gds,$(SRAM_$(1))) $(if $(BLACKBOX_$(1)),$(BUILD)/$(PARTITION)/final.gds)

.PHONY: $(1) $(addprefix $(1)-,$(STAGES) picture check utilization early timing paths script)
$(1): $(1)-finish $(1)-picture $(1)-check
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-eco: $(BUILD)/$(1)/eco.odb
$(1)-finish: $(BUILD)/$(1)/final.gds
$(1)-picture: $(BUILD)/$(1)/placed.png $(BUILD)/$(1)/routed.png

# Synthesis
$(BUILD)/$(1)/synth.sum: FORCE
	$$(call digest,$(RTL_FILES) $$(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk,$(1) $(BLACKBOX_$(1)) $(SYNTH_EFFORT_$(1)) $(CORE_PERIOD))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	@echo "synth: $(1)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(call synthesize,$(1),$(RTL_FILES),$$(SDC_$(1)),$(BUILD)/$(1),$(BLACKBOX_$(1)),$(SYNTH_EFFORT_$(1))) \
	  > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep "^synth: cells" $(BUILD)/$(1)/logs/synth.log || true

ifeq ($(filter $(1),$(METAL_ECO_LEVELS)),)
# Layout stages: each reads the database of the stage before and writes its own, with a DEF beside it
$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $(if $(BLACKBOX_$(1)),$(BUILD)/$(PARTITION)/abstract.sum) FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/floorplan.tcl $$(SDC_FILES) $$(if $(BLACKBOX_$(1)),$(BUILD)/$(PARTITION)/abstract.sum),$$($(1)_ENV))

$(BUILD)/$(1)/pdn.sum: $(BUILD)/$(1)/floorplan.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/pdn.tcl,)

$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/pdn.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/place.tcl,)

$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/cts.tcl,$(CLOSING_CORNERS))

$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/cts.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/route.tcl,$(CLOSING_CORNERS))

$(BUILD)/$(1)/eco.sum: $(BUILD)/$(1)/route.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/eco.tcl,$(CLOSING_CORNERS))

$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/eco.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/$(1)/finish.tcl,$(CLOSING_CORNERS))

# The digests alone decide a rebuild: the files that they cover are only needed in place
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.sum | $(BUILD)/$(1)/synth.v $$(if $(BLACKBOX_$(1)),$(PARTITION_LEF) $(foreach corner,$(CORNERS),$(call partition_lib,$(corner))))
$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.sum | $(BUILD)/$(1)/floorplan.odb
$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.sum | $(BUILD)/$(1)/pdn.odb
$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.sum | $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.sum | $(BUILD)/$(1)/cts.odb
$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sum | $(BUILD)/$(1)/route.odb
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum | $(BUILD)/$(1)/eco.odb

# Time the stages from the clock tree on at both corners. The setting is private, so the stages before keep one.
$(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/final.odb: private STAGE_CORNERS := $(CLOSING_CORNERS)

$(BUILD)/$(1)/floorplan.odb $(BUILD)/$(1)/pdn.odb $(BUILD)/$(1)/place.odb $(BUILD)/$(1)/cts.odb $(BUILD)/$(1)/route.odb $(BUILD)/$(1)/eco.odb $(BUILD)/$(1)/final.odb:
	@echo "layout: $(1) $$(stage_script)"
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$$(layout_lock) env $$($(1)_ENV) $$(if $$(STAGE_CORNERS),CORNERS="$$(STAGE_CORNERS)") $$(PNR_RUN) \
	  -log $(BUILD)/$(1)/logs/$$(stage_script).log flow/$(1)/$$(stage_script).tcl > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/$$(stage_script).log; exit 1; }
	@grep -h "^stage\|^report:" $(BUILD)/$(1)/logs/$$(stage_script).log || true

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final.odb

# GDS: the routed DEF with the cells' and macros' own layout, pins and labels on the kit's layers
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb scripts/merge_gds.py $$($(1)_GDS)
	@echo "gds: $(1)"
	@$$(GDS_PYTHON) scripts/merge_gds.py --def $(BUILD)/$(1)/final.def --top $(1) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $$($(1)_LEFS) --gds $$($(1)_GDS) --out $$@ \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gds.log

else
# A metal-only ECO of the base release's routed level: the patch written into its final netlist, laid out on its
# database in the metal and via layers alone, with the base's placement
$(BUILD)/$(1)/final.sum: $(BUILD)/$(1)/synth.v base-layouts FORCE
	$$(call digest,$(addprefix $(BASE_BUILD)/$(1)/,final.odb final.v final.gds) $$(METAL_ECO_PATCH_$(1)) $$(METAL_ECO_FILES) \
	  $$($(1)_FLOW) $$(SDC_FILES),$(CLOSING_CORNERS) $$(ECO_DISTANCE) $$(ECO_MAP_ARGS) $$(ECO_ROUTE_ARGS))

# The views of the partition built here serve the level's pictures, checks and sign-off
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.sum | $(if $(BLACKBOX_$(1)),$(PARTITION_LEF) $(foreach corner,$(CORNERS),$(call partition_lib,$(corner))))
	@echo "layout: $(1) metal-only ECO on $(BASE_BUILD)/$(1)"
	@mkdir -p $(BUILD)/$(1)/logs
	@$$(PYTHON) scripts/eco_patch.py --netlist $(BASE_BUILD)/$(1)/final.v --patch $$(METAL_ECO_PATCH_$(1)) \
	  --out $(BUILD)/$(1)/metal_eco.v > $(BUILD)/$(1)/logs/patch.log 2>&1 || { cat $(BUILD)/$(1)/logs/patch.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/patch.log
	@$$(MAKE) --no-print-directory metal-eco ECO_LEVEL=$(1) ECO_BASE=$(BASE_BUILD) ECO_NETLIST=$(BUILD)/$(1)/metal_eco.v \
	  ECO_OUT=$(BUILD)/$(1)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/placed.def: base-layouts | $(BUILD)/$(1)/final.odb
	@mkdir -p $(BUILD)/$(1)
	@cmp -s $(BASE_BUILD)/$(1)/placed.def $$@ || cp $(BASE_BUILD)/$(1)/placed.def $$@
endif

# Pictures, floorplan check and utilization of the placed level
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def scripts/render_layout.py
	$(PYTHON) scripts/render_layout.py --def $$< --lef $(TECH_LEF) $(CELL_LEF) $$($(1)_LEFS) --width $(PICTURE_WIDTH_$(1)) --openroad $(OPENROAD) --out $$@

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/final.def scripts/render_layout.py
	$(PYTHON) scripts/render_layout.py --def $$< --lef $(TECH_LEF) $(CELL_LEF) $$($(1)_LEFS) --width $(PICTURE_WIDTH_$(1)) --openroad $(OPENROAD) --out $$@

$(1)-check: $(BUILD)/$(1)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --lef $(TECH_LEF) $(CELL_LEF) $$($(1)_LEFS) \
	  --limits signoff/$(1).limits.toml --flow flow/$(1)

$(1)-utilization: $(BUILD)/$(1)/final.def
	$(PYTHON) scripts/utilization.py --def $$< --lef $(TECH_LEF) $(CELL_LEF) $$($(1)_LEFS)

$(1)-early: $(BUILD)/$(1)/placed.def
	$(SIGNOFF) run signoff/$(1).toml --early $$<

# Endpoints under the setup margin in every mode at the slow corner, and the worst hold at the fast corner, of
# one stage's database, grouped by the path's cause (Runs, Speed grade trial)
$(1)-paths: $(BUILD)/$(1)/$(PATHS_STAGE).odb
	@mkdir -p $(BUILD)/$(1)/paths
	@for mode in $(PATHS_MODES); do \
	  env $$($(1)_ENV) CORNERS="slow fast" PATHS_STAGE=$(PATHS_STAGE) PATHS_MODE=$$$$mode PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	    PATHS_OUT=$(BUILD)/$(1)/paths/$(PATHS_STAGE)_$$$$mode.tsv $$(PNR_RUN) -log $(BUILD)/$(1)/paths/$(PATHS_STAGE)_$$$$mode.log \
	    scripts/path_classes.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$(1)/paths/$(PATHS_STAGE)_$$$$mode.log; exit 1; }; \
	  grep -h "^path_classes:" $(BUILD)/$(1)/paths/$(PATHS_STAGE)_$$$$mode.log; \
	done
	$(PYTHON) scripts/path_classes.py --level $(1) --period $(CORE_PERIOD) --margin $(PATHS_MARGIN) \
	  $(foreach mode,$(PATHS_MODES),--paths $(mode)=$(BUILD)/$(1)/paths/$(PATHS_STAGE)_$(mode).tsv) \
	  --title "$(1), $(PATHS_STAGE), clk_core at $(CORE_PERIOD) ns" --out $(BUILD)/$(1)/paths/$(PATHS_STAGE).rst

# A script of your own in a layout session with the level's settings, for reading a database
$(1)-script:
	@test -n "$(SCRIPT)" || { echo "give SCRIPT"; exit 1; }
	env $$($(1)_ENV) CORNERS="$(CLOSING_CORNERS)" $$(PNR_RUN) $(SCRIPT)

# Timing sign-off of the routed level: slack, electrical limits and clocks
$(1)-timing: $(BUILD)/$(1)/final.odb
	$(signoff_lock) $(SIGNOFF) run signoff/$(1).toml --only slack,electrical,clocks --out $(BUILD)/signoff_runs/$(1)_timing
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Path classes of the final layouts timed flat, the partitions' netlists and wires under their instances
flat-paths: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(PARTITION)/final.odb
	@mkdir -p $(BUILD)/$(TOP)/paths
	@for mode in $(PATHS_MODES); do \
	  env $($(TOP)_ENV) PATHS_STAGE=final PATHS_MODE=$$mode PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	    PATHS_OUT=$(BUILD)/$(TOP)/paths/flat_$$mode.tsv PATHS_FLAT_INSTANCES="u_group0 u_group1 u_group2 u_group3" \
	    PATHS_FLAT_NETLISTS="$(BUILD)/$(PARTITION)/final.v $(BUILD)/$(TOP)/final.v" \
	    $(foreach corner,slow fast,PATHS_FLAT_LIBS_$(corner)="$(CELL_LIB_$(corner)) $(foreach sram,$(SRAM_$(PARTITION)) $(SRAM_$(TOP)),$(call sram_lib,$(sram),$(corner)))") \
	    PATHS_FLAT_TOP_SPEF=$(BUILD)/$(TOP)/final.spef PATHS_FLAT_BLOCK_SPEF=$(BUILD)/$(PARTITION)/final.spef \
	    $(PNR_RUN) -log $(BUILD)/$(TOP)/paths/flat_$$mode.log scripts/path_classes.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD)/$(TOP)/paths/flat_$$mode.log; exit 1; }; \
	  grep -h "^path_classes:" $(BUILD)/$(TOP)/paths/flat_$$mode.log; \
	done
	$(PYTHON) scripts/path_classes.py --level $(TOP) --flat --period $(CORE_PERIOD) --margin $(PATHS_MARGIN) \
	  $(foreach mode,$(PATHS_MODES),--paths $(mode)=$(BUILD)/$(TOP)/paths/flat_$(mode).tsv) \
	  --title "Flat, final layouts, clk_core at $(CORE_PERIOD) ns" --out $(BUILD)/$(TOP)/paths/flat.rst

# Timing of a trial build folder by the sign-off command, with each level's configuration pointed at the folder's
# files. The release's own sign-off is make signoff.
TRIAL_CHECKS ?= slack,clocks,electrical
TRIAL_CORES ?= 4
.PHONY: trial-signoff
trial-signoff: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(PARTITION)/final.odb
	@test "$(BUILD)" != "build" || { echo "trial-signoff: give a build folder of its own"; exit 1; }
	@mkdir -p $(BUILD)/trial_signoff
	@for level in $(LEVELS); do \
	  sed -e 's#"build/#"$(BUILD)/#g' signoff/$$level.toml > $(BUILD)/trial_signoff/$$level.toml && \
	  $(SIGNOFF) run $(BUILD)/trial_signoff/$$level.toml --only $(TRIAL_CHECKS) -j $(TRIAL_CORES) \
	    --out $(BUILD)/trial_signoff/$$level; \
	  $(PYTHON) scripts/path_classes.py --level $$level --period $(CORE_PERIOD) --margin $(PATHS_MARGIN) \
	    --signoff $(BUILD)/trial_signoff/$$level --title "$$level, sign-off timing, clk_core at $(CORE_PERIOD) ns" \
	    --out $(BUILD)/trial_signoff/$$level.rst || exit 1; \
	done

# Partition views for the top: abstract and one timing view per corner, each corner in a session of its own. A
# timing view takes the flow mode's constraints without input drivers, whose delay it would otherwise count into
# every arc, and without the setup false paths on the scan ports, so that it keeps their setup arcs.
$(BUILD)/$(PARTITION)/abstract.sum: $(BUILD)/$(PARTITION)/$(ABSTRACT_FROM).sum FORCE
	$(call digest,$< $($(PARTITION)_FLOW) flow/$(PARTITION)/abstract.tcl,$(ABSTRACT_FROM) $(PARTITION_VIEWS))

$(PARTITION_LEF): $(BUILD)/$(PARTITION)/abstract.sum | $(BUILD)/$(PARTITION)/$(ABSTRACT_FROM).odb
	@echo "layout: $(PARTITION) abstract"
	@mkdir -p $(PARTITION_VIEWS)
	@for corner in $(CORNERS); do \
	  $(layout_lock) env $($(PARTITION)_ENV) STAGE_FROM=$(ABSTRACT_FROM) VIEWS_DIR=$(PARTITION_VIEWS) CORNERS=$$corner SDC_TIMING_VIEW=1 \
	    $(PNR_RUN) -log $(BUILD)/$(PARTITION)/logs/abstract_$$corner.log \
	    flow/$(PARTITION)/abstract.tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(PARTITION)/logs/abstract_$$corner.log; exit 1; }; \
	done

$(foreach corner,$(CORNERS),$(call partition_lib,$(corner))): $(PARTITION_LEF)

abstract: $(PARTITION_LEF)

# Hand-off views of the block and its partition, from their final databases: GDS, LEF, Liberty for each corner,
# the netlists, extracted wires for each corner and the constraints of each mode. The flow extracts with the
# kit's one rules model, so each corner's SPEF is that extraction with its capacitance scaled.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func mbist shift capture

# Capacitance of each corner's SPEF against the nominal extraction, as the sign-off command's corners take it
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1.0
SPEF_SCALE_fast := 0.88

$(HANDOFF)/views.sum: $(BUILD)/$(TOP)/final.sum FORCE
	$(call digest,$< $($(TOP)_FLOW) flow/$(TOP)/handoff.tcl scripts/scale_spef.py,$(HANDOFF_MODES) $(CORNERS) $(foreach corner,$(CORNERS),$(SPEF_SCALE_$(corner))))

$(HANDOFF)/MANIFEST: $(HANDOFF)/views.sum | $(BUILD)/$(TOP)/final.gds $(BUILD)/$(PARTITION)/final.gds
	@echo "handoff: $(TOP)"
	@rm -rf $(HANDOFF)/views && mkdir -p $(HANDOFF)/views $(BUILD)/$(TOP)/logs
	@for corner in $(CORNERS); do \
	  $(layout_lock) env $($(TOP)_ENV) HANDOFF_DIR=$(HANDOFF)/views HANDOFF_VIEW=timing CORNERS=$$corner SDC_TIMING_VIEW=1 \
	    $(PNR_RUN) -log $(BUILD)/$(TOP)/logs/handoff_$$corner.log flow/$(TOP)/handoff.tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(TOP)/logs/handoff_$$corner.log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(layout_lock) env $($(TOP)_ENV) HANDOFF_DIR=$(HANDOFF)/views HANDOFF_VIEW=constraints CORNERS=slow SDC_MODE=$$mode \
	    $(PNR_RUN) -log $(BUILD)/$(TOP)/logs/handoff_$$mode.log flow/$(TOP)/handoff.tcl > /dev/null 2>&1 \
	    || { tail -30 $(BUILD)/$(TOP)/logs/handoff_$$mode.log; exit 1; }; \
	done
	@cp $(BUILD)/$(TOP)/final.gds $(HANDOFF)/views/$(TOP).gds
	@cp $(BUILD)/$(PARTITION)/final.gds $(HANDOFF)/views/$(PARTITION).gds
	@cp $(PARTITION_LEF) $(HANDOFF)/views/$(PARTITION).lef
	@for corner in $(CORNERS); do cp $(call partition_lib,$$corner) $(HANDOFF)/views/$(PARTITION)_$$corner.lib; done
	@for level in $(LEVELS); do cp $(BUILD)/$$level/final.v $(HANDOFF)/views/$$level.v || exit 1; done
	@$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(PYTHON) scripts/scale_spef.py \
	  --spef $(BUILD)/$(level)/final.spef --scale $(SPEF_SCALE_$(corner)) --out $(HANDOFF)/views/$(level)_$(corner).spef &&)) true
	@state=$$(git diff --quiet HEAD -- && echo clean || echo modified) && \
	  (echo "commit $$(git rev-parse HEAD) $$state" && cd $(HANDOFF)/views && sha256sum *) > $(HANDOFF)/MANIFEST.new && \
	  mv $(HANDOFF)/MANIFEST.new $(HANDOFF)/MANIFEST
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# Stage script of a layout target: the finishing stage's script is finish.tcl, and it writes final.odb
stage_script = $(patsubst final,finish,$(basename $(@F)))

# Stage targets over both levels
$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))
pictures: $(addsuffix -picture,$(LEVELS))
check: $(addsuffix -check,$(LEVELS))
utilization: $(addsuffix -utilization,$(LEVELS))

# The outline over a few partition widths, from the contents of both routed levels (Montilla-RDO floorplan, Outline)
outline: $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(TOP)/final.def
	$(PYTHON) scripts/outline_table.py --partition-def $(BUILD)/$(PARTITION)/final.def --top-def $(BUILD)/$(TOP)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $($(PARTITION)_LEFS) $($(TOP)_LEFS)
early: $(addsuffix -early,$(LEVELS))
timing: $(addsuffix -timing,$(LEVELS))

# Each level's area by the cells' job from synthesis to the routed layout (Runs, Partition area)
AREA_UNITS_$(PARTITION) := partition
AREA_UNITS_$(TOP) := top
AREA_TABLES := $(foreach level,$(LEVELS),$(BUILD)/$(level)/area_table.rst)
area-table: $(AREA_TABLES)
$(AREA_TABLES): $(BUILD)/%/area_table.rst: $(BUILD)/%/final.def scripts/area_table.py scripts/layout_files.py
	$(PYTHON) scripts/area_table.py --units $(AREA_UNITS_$*) $(addprefix --block ,$(BLACKBOX_$*)) --synth $(BUILD)/$*/synth.v \
	  --stage placement=$(BUILD)/$*/placed.def --stage "clock tree=$(BUILD)/$*/cts.def" --stage routing=$(BUILD)/$*/route.def \
	  --stage ECO=$(BUILD)/$*/final.def --lef $(TECH_LEF) $(CELL_LEF) $($*_LEFS) \
	  --title "Area of $* by the cells' job" --out $@

# Idle power of each level on its routed layout, the partition first, then both levels and the block against the peak
IDLE_OUT := $(BUILD)/signoff_idle
IDLE_CORES ?= 4

.PHONY: idle-power
idle-power:
	@for level in $(LEVELS); do \
	  $(signoff_lock) $(SIGNOFF) run signoff/$$level.idle.toml --only power -j $(IDLE_CORES) --out $(IDLE_OUT)/$$level || exit 1; \
	done
	$(PYTHON) scripts/power_table.py --partition $(PARTITION) --top $(TOP) --idle $(IDLE_OUT) \
	  --peak $(SIGNOFF_OUT) --peak $(BUILD)/signoff
.PHONY: $(STAGES)

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# Continuous integration: the README's test command
include tools/equiv/equiv.mk
include tools/equiv/mutants.mk
CI_STAGE ?= finish

.PHONY: ci ci-flow $(addsuffix -scan-check,$(LEVELS)) $(addsuffix -equiv-last,$(LEVELS))
ci:
	$(PYTHON) scripts/run_ci.py --threads $(THREADS)

ci-flow: $(CI_STAGE) check gates

$(addsuffix -scan-check,$(LEVELS)): %-scan-check: $(BUILD)/%/placed.def
	$(PYTHON) scripts/check_scan.py $< --lef $(call sram_lef,$(SRAM_$*)) $(if $(BLACKBOX_$*),--lef $(PARTITION_LEF))

# The last netlist of the flow against the RTL, with scan held off
$(addsuffix -equiv-last,$(LEVELS)): %-equiv-last: $(BUILD)/%/final.odb
	$(MAKE) $*-equiv-scan EQUIV_NETLIST=$(BUILD)/$*/final.v

# Landing gates: the final database measured in a layout session of its own, then judged against the pending list
PENDING ?= signoff/pending

define gate_rules
$(BUILD)/$(1)/gates.sum: $(BUILD)/$(1)/final.sum FORCE
	$$(call digest,$$< $$($(1)_FLOW) flow/lib/gates.tcl flow/$(1)/gates.tcl,$(CLOSING_CORNERS))

$(BUILD)/$(1)/gates.txt: $(BUILD)/$(1)/gates.sum | $(BUILD)/$(1)/final.odb
	@echo "layout: $(1) gates"
	@rm -f $$@
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$$(layout_lock) env $$($(1)_ENV) CORNERS="$(CLOSING_CORNERS)" $$(PNR_RUN) \
	  -log $(BUILD)/$(1)/logs/gates.log flow/$(1)/gates.tcl > /dev/null 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/gates.log; exit 1; }

$(1)-gates: $(BUILD)/$(1)/gates.txt
	$(PYTHON) scripts/check_gates.py --level $(1) --gates $$< --pending $(PENDING)
endef

$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))

.PHONY: gates $(addsuffix -gates,$(LEVELS))
gates: $(addsuffix -gates,$(LEVELS))

# ---------------------------------------------------------------------------------------------------------------
# Own checks beside the sign-off command, and the full sign-off run (outside CI)
# ---------------------------------------------------------------------------------------------------------------

CHECKS := $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff_full
CHECK_SIM_OPTIONS := --option=--timescale --option=1ns/1ps --option=-nospecify --option=+define+FUNCTIONAL
CHECK_MODELS := $(CELL_PRIMITIVES) $(CELL_MODELS) $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
FLAT_MODES := func mbist shift capture
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOSING_CORNERS),$(mode)-$(corner)))
CHECK_TARGETS := $(addprefix check-scan-shift-,$(LEVELS)) $(addprefix check-reset-unknowns-,$(LEVELS)) check-ir-drop \
  $(addprefix check-current-density-,$(LEVELS)) check-tm2-spacing $(addprefix check-flat-,$(FLAT_RUNS))
CHECK_LOGS := $(addprefix scan_shift_,$(LEVELS)) $(addprefix reset_unknowns_,$(LEVELS)) ir_drop \
  $(addprefix current_density_,$(LEVELS)) tm2_spacing $(addprefix flat_timing_,$(FLAT_RUNS))

# Clocks, held inputs and watched outputs of each level
SCAN_ARGS_$(PARTITION) := --clock clk_core --high scan_en --high test_mode --high rst_n
SCAN_ARGS_$(TOP) := --block $(BUILD)/$(PARTITION)/final.v --clock clk_core --clock clk_reg --clock tck \
  --high scan_en --high test_mode --high rst_core_n --high rst_reg_n --high trst_n
RESET_ARGS_$(PARTITION) := --clock clk_core:$(CORE_PERIOD) --watch region_ready --watch grp_valid --watch bist_done \
  --watch bist_fail --watch scan_out
RESET_ARGS_$(TOP) := --block $(BUILD)/$(PARTITION)/final.v --clock clk_core:$(CORE_PERIOD) --clock clk_reg:25 --clock tck:50 \
  --watch region_ready --watch link0_word --watch link1_word --watch reg_ack --watch tdo --watch scan_out

# Corner names of the sign-off command's parasitics and figures, from the cell libraries
signoff_corner = $(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(CELL_LIB_$(1))))

# Run a check into its log and show the log, keeping the check's exit status: $(1) log name, $(2) command
define run_check
@mkdir -p $(CHECKS)
@echo "check: $(1)"
@$(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; cat $(CHECKS)/$(1).log; exit $$status
endef

.PHONY: checks check-summary signoff $(CHECK_TARGETS)

# Scan shift through every chain of the final netlist
$(addprefix check-scan-shift-,$(LEVELS)): check-scan-shift-%:
	$(call run_check,scan_shift_$*,$(PYTHON) scripts/check_scan_shift.py --top $* --netlist $(BUILD)/$*/final.v \
	  --cells $(CELL_MODELS) $(addprefix --model ,$(CHECK_MODELS)) $(SCAN_ARGS_$*) --simulator "$(SIM)" \
	  $(if $(filter $*,$(METAL_ECO_LEVELS)),--base-netlist $(BASE_BUILD)/$*/final.v $(addprefix --unscanned ,$(METAL_ECO_UNSCANNED_$*))) \
	  $(CHECK_SIM_OPTIONS) --out $(CHECKS)/scan_shift_$*)

# Control outputs known after reset, in four states on the final netlist
$(addprefix check-reset-unknowns-,$(LEVELS)): check-reset-unknowns-%:
	$(call run_check,reset_unknowns_$*,$(PYTHON) scripts/check_reset_unknowns.py --top $* --netlist $(BUILD)/$*/final.v \
	  $(addprefix --model ,$(CHECK_MODELS)) $(RESET_ARGS_$*) --stimulus tests/cases/reset_unknowns_$*.txt \
	  --simulator "$(SIM)" $(CHECK_SIM_OPTIONS) --out $(CHECKS)/reset_unknowns_$*)

# IR drop of both levels added up at 1.25 times the workload's current
check-ir-drop:
	$(call run_check,ir_drop,$(PYTHON) scripts/check_ir_drop.py \
	  $(foreach level,$(LEVELS),--report $(level)=$(SIGNOFF_OUT)/$(level)/report.json) --scale 1.25 --limit 2.0)

# Current density of every supply segment and via against the technology LEF
$(addprefix check-current-density-,$(LEVELS)): check-current-density-%:
	$(call run_check,current_density_$*,$(PYTHON) scripts/check_current_density.py --ir $(SIGNOFF_OUT)/$*/ir \
	  --def $(SIGNOFF_OUT)/$*/layout/final.def --tech-lef $(TECH_LEF) --lef $(CELL_LEF) $($*_LEFS) \
	  --scale 1.25 --fraction 0.70 --label $*)

# Spacing of wide TopMetal2 lines in the top's GDS
check-tm2-spacing:
	$(call run_check,tm2_spacing,$(GDS_PYTHON) scripts/check_tm2_spacing.py --gds $(BUILD)/$(TOP)/final.gds --map $(LAYER_MAP))

# Flat timing of the top with the partitions' netlists and parasitics, one session for each mode and corner
$(addprefix check-flat-,$(FLAT_RUNS)): THREADS := 2
$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%:
	$(call run_check,flat_timing_$*,env FLAT_TOP=$(TOP) FLAT_MODE=$(word 1,$(subst -, ,$*)) \
	  FLAT_CORNER=$(call signoff_corner,$(word 2,$(subst -, ,$*))) FLAT_RESULT=$(CHECKS)/flat_timing_$*.txt \
	  FLAT_LIBS="$(CELL_LIB_$(word 2,$(subst -, ,$*))) $(foreach sram,$(SRAM_$(PARTITION)) $(SRAM_$(TOP)),$(call sram_lib,$(sram),$(word 2,$(subst -, ,$*))))" \
	  FLAT_NETLISTS="$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v $(SIGNOFF_OUT)/$(TOP)/layout/final.v" \
	  FLAT_INSTANCES="u_group0 u_group1 u_group2 u_group3" FLAT_SDC="$(SDC_$(TOP))" \
	  FLAT_TOP_SPEF=$(SIGNOFF_OUT)/$(TOP)/parasitics/$(call signoff_corner,$(word 2,$(subst -, ,$*))).spef \
	  FLAT_BLOCK_SPEF=$(SIGNOFF_OUT)/$(PARTITION)/parasitics/$(call signoff_corner,$(word 2,$(subst -, ,$*))).spef \
	  FLAT_TOP_REPORT=$(SIGNOFF_OUT)/$(TOP)/report.json $(PNR_RUN) scripts/flat_timing.tcl)

# Memory BIST and TAP on the final netlists, with stuck-at faults forced on SRAM read-data and address pins. The
# BIST length is checked against the interface specification's figure (section Memory BIST); 512 cycles is one
# operation a word on the longest memory. Each simulation runs on more than one thread, so the scenarios run one at
# a time.
BIST_GATES_CYCLES := 10240
BIST_GATES_TOLERANCE := 512

# Revisions that the final netlists carry in REVISION and the IDCODE: base 2 and metal 0 in release 1.6, set on the
# command line for the netlists of another release
BIST_GATES_BASE_REVISION ?= 2
BIST_GATES_METAL_REVISION ?= 0

.PHONY: check-bist-gates
CHECK_TARGETS += check-bist-gates
CHECK_LOGS += bist_gates

check-bist-gates:
	$(call run_check,bist_gates,$(PYTHON) scripts/check_bist_gates.py --top $(TOP) --partition $(PARTITION) \
	  --netlist $(BUILD)/$(TOP)/final.v --block $(BUILD)/$(PARTITION)/final.v $(addprefix --model ,$(CHECK_MODELS)) \
	  --bench tests/bist_gates/bist_gates_tb.sv --scenarios tests/bist_gates/scenarios.txt \
	  --code-table tests/cases/code_8b10b.hex --spec-cycles $(BIST_GATES_CYCLES) --cycle-tolerance $(BIST_GATES_TOLERANCE) \
	  --base-revision $(BIST_GATES_BASE_REVISION) --metal-revision $(BIST_GATES_METAL_REVISION) --simulator "$(SIM)" $(CHECK_SIM_OPTIONS) --jobs 1 --out $(CHECKS)/bist_gates)

# Hand-off views loaded as an integrator loads them, with the block timed in a wrapper and the partition in the
# block's netlist, both at the slow corner in func and shift
HANDOFF_WRAPPER := tests/cases/handoff_wrapper.v
HANDOFF_CHECK_ARGS = --top $(TOP) --partition $(PARTITION) --partition-count 4 \
  --sram $(SRAM_$(PARTITION))=16 --sram $(SRAM_$(TOP))=4 --modes $(HANDOFF_MODES) --corners $(CORNERS) \
  --spef-scale $(foreach corner,$(CORNERS),$(corner)=$(SPEF_SCALE_$(corner))) \
  --timing-corner slow --timing-modes func shift --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) --cell-lib $(CELL_LIB_slow) \
  --macro-lef $(call sram_lef,$(SRAM_$(TOP))) --macro-lib $(call sram_lib,$(SRAM_$(TOP)),slow) \
  --wrapper $(HANDOFF_WRAPPER) --pnr "$(PNR_RUN)" --timing-script scripts/check_handoff_timing.tcl

.PHONY: check-handoff-views check-handoff-views-fault
check-handoff-views: THREADS := 2
check-handoff-views: $(HANDOFF)/MANIFEST
	$(call run_check,handoff_views,$(GDS_PYTHON) scripts/check_handoff_views.py --handoff $(HANDOFF) \
	  $(HANDOFF_CHECK_ARGS) --out $(BUILD)/handoff_check/views)

# The check must fail on timing views written with the flow mode's setup false paths on the scan ports, as the
# views were written before. Both levels' timing views are written again, and the other views are linked from the
# hand-off.
HANDOFF_FAULT := $(BUILD)/handoff_fault
HANDOFF_FAULT_SDC := tests/cases/handoff_scan_false_paths.sdc
handoff_fault_libs = $(CELL_LIB_$(1)) $(call sram_lib,$(SRAM_$(TOP)),$(1)) $(HANDOFF_FAULT)/$(PARTITION)/$(PARTITION)_$(1).lib

check-handoff-views-fault: $(HANDOFF)/MANIFEST
	@echo "handoff_views_fault: timing views with $(HANDOFF_FAULT_SDC) in $(HANDOFF_FAULT)"
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(addprefix $(HANDOFF_FAULT)/,views logs $(LEVELS))
	@$(foreach corner,$(CORNERS),\
	  $(layout_lock) env $($(PARTITION)_ENV) SDC_FILES="$(SDC_$(PARTITION)) $(HANDOFF_FAULT_SDC)" STAGE_FROM=$(ABSTRACT_FROM) \
	    VIEWS_DIR=$(HANDOFF_FAULT)/$(PARTITION) CORNERS=$(corner) SDC_TIMING_VIEW=1 \
	    $(PNR_RUN) -log $(HANDOFF_FAULT)/logs/$(PARTITION)_$(corner).log flow/$(PARTITION)/abstract.tcl > /dev/null 2>&1 \
	  && $(layout_lock) env $($(TOP)_ENV) SDC_FILES="$(SDC_$(TOP)) $(HANDOFF_FAULT_SDC)" \
	    LIBS_$(corner)="$(call handoff_fault_libs,$(corner))" HANDOFF_DIR=$(HANDOFF_FAULT)/$(TOP) HANDOFF_VIEW=timing \
	    CORNERS=$(corner) SDC_TIMING_VIEW=1 \
	    $(PNR_RUN) -log $(HANDOFF_FAULT)/logs/$(TOP)_$(corner).log flow/$(TOP)/handoff.tcl > /dev/null 2>&1 \
	  && echo "handoff_views_fault: wrote the $(corner) views" &&) true \
	  || { echo "handoff_views_fault: FAILED, a view was not written (logs in $(HANDOFF_FAULT)/logs)"; exit 1; }
	@for file in $$(ls $(HANDOFF)/views | grep -v '\.lib$$'); do ln -s $(abspath $(HANDOFF))/views/$$file $(HANDOFF_FAULT)/views/; done
	@cp $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF_FAULT)/$(level)/$(level)_$(corner).lib)) $(HANDOFF_FAULT)/views/
	@(head -1 $(HANDOFF)/MANIFEST && tail -n +2 $(HANDOFF)/MANIFEST | grep -v '\.lib$$' && cd $(HANDOFF_FAULT)/views && sha256sum *.lib) \
	  > $(HANDOFF_FAULT)/MANIFEST
	@$(GDS_PYTHON) scripts/check_handoff_views.py --handoff $(HANDOFF_FAULT) $(HANDOFF_CHECK_ARGS) --out $(HANDOFF_FAULT)/check \
	  > $(HANDOFF_FAULT)/check.log 2>&1; status=$$?; \
	  grep -E '^handoff_views: ([a-z_]+: (PASSED|FAIL)|FAILED|PASSED)' $(HANDOFF_FAULT)/check.log | cut -c 1-300; \
	  if [ $$status -eq 1 ] && grep -q 'parts (timing, partition_timing) in' $(HANDOFF_FAULT)/check.log \
	    && [ $$(grep -c '^handoff_views: [a-z_]*timing: FAIL .*scan inputs without a setup check' $(HANDOFF_FAULT)/check.log) -eq 2 ]; then \
	    echo "handoff_views_fault: PASSED, the check fails on both levels' scan inputs without a setup check"; \
	  else echo "handoff_views_fault: FAILED, the check did not fail on the scan inputs alone (exit $$status)"; exit 1; fi

# Clock insertion delay and skew of the final layouts, flat with the partitions' netlists and parasitics
CLOCK_INSERTION_RUNS := $(addprefix check-clock-insertion-,$(CLOSING_CORNERS))

.PHONY: $(CLOCK_INSERTION_RUNS)
$(CLOCK_INSERTION_RUNS): THREADS := 2
$(CLOCK_INSERTION_RUNS): check-clock-insertion-%:
	$(call run_check,clock_insertion_$*,env CLOCK_TOP=$(TOP) CLOCK_CORNER=$(call signoff_corner,$*) \
	  CLOCK_RESULT=$(CHECKS)/clock_insertion_$*.txt CLOCK_NAMES="clk_core clk_reg tck" CLOCK_SHARED=clk_core \
	  CLOCK_LIBS="$(CELL_LIB_$*) $(foreach sram,$(SRAM_$(PARTITION)) $(SRAM_$(TOP)),$(call sram_lib,$(sram),$*))" \
	  CLOCK_NETLISTS="$(SIGNOFF_OUT)/$(PARTITION)/layout/final.v $(SIGNOFF_OUT)/$(TOP)/layout/final.v" \
	  CLOCK_INSTANCES="u_group0 u_group1 u_group2 u_group3" CLOCK_SDC="$(SDC_$(TOP))" \
	  CLOCK_TOP_SPEF=$(SIGNOFF_OUT)/$(TOP)/parasitics/$(call signoff_corner,$*).spef \
	  CLOCK_BLOCK_SPEF=$(SIGNOFF_OUT)/$(PARTITION)/parasitics/$(call signoff_corner,$*).spef \
	  $(PNR_RUN) scripts/clock_insertion.tcl)

# The clock figures and the hand-off views join the own checks of make signoff
CHECK_TARGETS += $(CLOCK_INSERTION_RUNS) check-handoff-views check-handoff-views-fault-log
CHECK_LOGS += $(addprefix clock_insertion_,$(CLOSING_CORNERS)) handoff_views handoff_views_fault

# The hand-off check's failing case, logged among the own checks
.PHONY: check-handoff-views-fault-log
check-handoff-views-fault-log:
	$(call run_check,handoff_views_fault,$(MAKE) --no-print-directory check-handoff-views-fault)

# Every check, each run even when another fails, then their result lines for the runs table
checks:
	@status=0; $(MAKE) --no-print-directory -k $(CHECK_TARGETS) || status=1; \
	  $(MAKE) --no-print-directory check-summary; exit $$status

check-summary:
	@mkdir -p $(CHECKS)
	@for log in $(CHECK_LOGS); do \
	  line=$$(grep -h -E '^[a-z0-9_]+: (PASSED|FAILED|FAIL |mode )' $(CHECKS)/$$log.log 2>/dev/null | tail -1); \
	  echo "$$log: $${line:-no result}"; \
	done > $(CHECKS)/summary.txt
	@cat $(CHECKS)/summary.txt

# Full sign-off: every level from its sources to GDS, the partition checked against release 1.5's, the sign-off
# command on each level, one run at a time, then the own checks. Only SIGNOFF PASS at every level and no failed
# check pass.
signoff:
	$(MAKE) all
	$(MAKE) partition-layout-check
	@status=0; for level in $(LEVELS); do \
	  $(signoff_lock) $(SIGNOFF) run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || status=1; \
	  grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$$level/report.json || { echo "signoff: $$level does not sign off"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# ---------------------------------------------------------------------------------------------------------------
# Metal-only ECO (Montilla-RDO specification, section ECO provisions)
# ---------------------------------------------------------------------------------------------------------------

include tools/metal_eco.mk

LAYER_PROPS := $(KIT)/libs.tech/klayout/tech/sg13g2.lyp
# Farthest spare cell from the pins of a new gate, along x plus y in um, as the spare groups' coverage rule allows.
# A patch that one group holds is kept in one group.
ECO_DISTANCE := 250
ECO_MAP_ARGS ?= --one-group
base_layer_compare = $(GDS_PYTHON) scripts/compare_base_layers.py --base $(1) --other $(2) --map $(LAYER_MAP) \
  --layer-props $(LAYER_PROPS) --threads $(THREADS)

.PHONY: base-layers base-layer-fault eco-map-test metal-eco base-layouts base-layouts-check eco-equiv-fault

# Every layer below Metal1 of OTHER_GDS against BASE_GDS
base-layers:
	$(call base_layer_compare,$(BASE_GDS),$(OTHER_GDS))

# The compare must find one register of the partition moved by a site
BASE_LAYER_FAULT_GDS ?= $(BUILD)/$(PARTITION)/final.gds
BASE_LAYER_FAULT := $(BUILD)/base_layer_fault

base-layer-fault:
	@mkdir -p $(BASE_LAYER_FAULT)
	@$(GDS_PYTHON) scripts/move_cell_gds.py --gds $(BASE_LAYER_FAULT_GDS) --lef $(CELL_LEF) --out $(BASE_LAYER_FAULT)/moved.gds
	@$(call base_layer_compare,$(BASE_LAYER_FAULT_GDS),$(BASE_LAYER_FAULT)/moved.gds) > $(BASE_LAYER_FAULT)/compare.log 2>&1; \
	  status=$$?; cat $(BASE_LAYER_FAULT)/compare.log; \
	  if [ $$status -eq 1 ] && grep -q "base layers differ" $(BASE_LAYER_FAULT)/compare.log; then \
	    echo "base_layer_fault: PASSED, the compare fails on the moved cell"; \
	  else echo "base_layer_fault: FAILED, the compare did not find the moved cell (exit $$status)"; exit 1; fi

# Mapping of new gates to spare cells on a small layout: one case maps, the other has no spare in reach and must stop
ECO_MAP_TEST := $(BUILD)/eco_map_test
eco_map_case = $(PYTHON) scripts/eco_map.py --netlist tests/cases/eco_map_$(1).v --def tests/cases/eco_map.def \
  --lef $(TECH_LEF) $(CELL_LEF) --distance $(ECO_DISTANCE) --out $(ECO_MAP_TEST)/$(1).v --report $(ECO_MAP_TEST)/$(1).txt

eco-map-test:
	@mkdir -p $(ECO_MAP_TEST)
	@$(call eco_map_case,pass) || { echo "eco_map_test: FAILED, the passing case stopped"; exit 1; }
	@cut -d ' ' -f 1,3 $(ECO_MAP_TEST)/pass.txt | diff tests/cases/eco_map_pass.expect - \
	  || { echo "eco_map_test: FAILED, the gates took other spares than expected"; exit 1; }
	@$(call eco_map_case,fail) > $(ECO_MAP_TEST)/fail.log 2>&1; status=$$?; cat $(ECO_MAP_TEST)/fail.log; \
	  if [ $$status -eq 1 ] && grep -q "no free spare sg13g2_xnor2_1 within" $(ECO_MAP_TEST)/fail.log; then \
	    echo "eco_map_test: PASSED, both cases as expected"; \
	  else echo "eco_map_test: FAILED, the far gate was not refused (exit $$status)"; exit 1; fi

# A metal-only change of one level: ECO_NETLIST (the base's final netlist with the fix written in) onto the routed
# level in ECO_BASE, the base build folder, written to ECO_OUT. Mapping, the pins that change, layout, the layout's
# netlist against the mapped one, GDS, then the base-layer compare.
ECO_LEVEL ?= $(TOP)
ECO_BASE ?= $(BUILD)
ECO_OUT ?= $(BUILD)/metal_eco/$(ECO_LEVEL)
ECO_BASE_LEVEL = $(ECO_BASE)/$(ECO_LEVEL)
ECO_PARTITION_VIEWS = $(ECO_BASE)/$(PARTITION)/views
ECO_LEFS = $(call sram_lef,$(SRAM_$(ECO_LEVEL))) $(if $(BLACKBOX_$(ECO_LEVEL)),$(ECO_PARTITION_VIEWS)/$(PARTITION).lef)
ECO_GDS = $(CELL_GDS) $(call sram_gds,$(SRAM_$(ECO_LEVEL))) $(if $(BLACKBOX_$(ECO_LEVEL)),$(ECO_BASE)/$(PARTITION)/final.gds)
eco_libs = $(CELL_LIB_$(1)) $(call sram_lib,$(SRAM_$(ECO_LEVEL)),$(1)) \
  $(if $(BLACKBOX_$(ECO_LEVEL)),$(ECO_PARTITION_VIEWS)/$(PARTITION)_$(1).lib)
ECO_ENV = LEVEL=$(ECO_LEVEL) BUILD_DIR=$(ECO_OUT) SDC_FILES="$(SDC_$(ECO_LEVEL))" SDC_MODE=flow EXTRA_LEFS="$(ECO_LEFS)" \
  $(foreach corner,$(CORNERS),LIBS_$(corner)="$(call eco_libs,$(corner))") CORNERS="$(CLOSING_CORNERS)" \
  ECO_BASE_ODB=$(ECO_BASE_LEVEL)/final.odb ECO_CHANGES=$(ECO_OUT)/changes.txt ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)"

# Run one step into its log, show the lines that $(3) selects and the step's time: $(1) step, $(2) command
define eco_step
@echo "metal_eco: $(1)"
@start=$$(date +%s); $(2) > $(ECO_OUT)/logs/$(1).log 2>&1; status=$$?; \
  grep -h -E '$(3)' $(ECO_OUT)/logs/$(1).log; [ $$status -eq 0 ] || tail -20 $(ECO_OUT)/logs/$(1).log; \
  echo "metal_eco: $(1) $$(( $$(date +%s) - start )) s"; exit $$status
endef

metal-eco:
	@test -n "$(ECO_NETLIST)" || { echo "metal_eco: give ECO_NETLIST"; exit 1; }
	@mkdir -p $(ECO_OUT)/logs
	$(call eco_step,map,$(PYTHON) scripts/eco_map.py $(ECO_MAP_ARGS) --netlist $(ECO_NETLIST) --def $(ECO_BASE_LEVEL)/final.def \
	  --lef $(TECH_LEF) $(CELL_LEF) $(ECO_LEFS) --distance $(ECO_DISTANCE) --out $(ECO_OUT)/mapped.v \
	  --report $(ECO_OUT)/mapped.txt,^eco_map)
	$(call eco_step,changes,$(PYTHON) scripts/eco_changes.py --base $(ECO_BASE_LEVEL)/final.v --eco $(ECO_OUT)/mapped.v \
	  --out $(ECO_OUT)/changes.txt,^eco_changes)
	$(call eco_step,layout,$(layout_lock) env $(ECO_ENV) $(PNR_RUN) -log $(ECO_OUT)/logs/metal_eco.log flow/lib/metal_eco.tcl,^metal eco|^report:|^stage)
	$(call eco_step,netlist,$(PYTHON) scripts/eco_changes.py --base $(ECO_OUT)/mapped.v --eco $(ECO_OUT)/final.v \
	  --out $(ECO_OUT)/left.txt --none,^eco_changes)
	$(call eco_step,gds,$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_OUT)/final.def --top $(ECO_LEVEL) --map $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(ECO_LEFS) --gds $(ECO_GDS) --out $(ECO_OUT)/final.gds,wrote)
	$(call eco_step,base_layers,$(call base_layer_compare,$(ECO_BASE_LEVEL)/final.gds,$(ECO_OUT)/final.gds),^base_layers)

# Base release of a metal-only ECO: every level built in BASE_BUILD from this checkout with the base's RTL files
base-layouts:
	@echo "base: $(BASE_RELEASE) in $(BASE_BUILD)"
	@$(MAKE) --no-print-directory BUILD=$(BASE_BUILD) RTL_OVERLAY=$(BASE_RELEASE)/rtl METAL_ECO_LEVELS= finish

# The base's layouts, and the partition built here, against the checksums of the base release's recorded layouts
base-layouts-check: base-layouts $(BUILD)/$(PARTITION)/final.gds
	@cd $(BASE_BUILD) && sha256sum --check --strict --quiet $(abspath $(BASE_RELEASE))/layouts.sha256 \
	  && echo "base_layouts: PASSED, $(BASE_BUILD) equals the layouts of $(BASE_RELEASE)" \
	  || { echo "base_layouts: FAILED, $(BASE_BUILD) differs from the layouts of $(BASE_RELEASE)"; exit 1; }
	@grep " $(PARTITION)/" $(BASE_RELEASE)/layouts.sha256 | (cd $(BUILD) && sha256sum --check --strict --quiet) \
	  && echo "base_layouts: PASSED, $(BUILD)/$(PARTITION) equals the partition of $(BASE_RELEASE)" \
	  || { echo "base_layouts: FAILED, $(BUILD)/$(PARTITION) differs from the partition of $(BASE_RELEASE)"; exit 1; }

# The partition built here against release 1.5's recorded partition layout: its RTL and layout are unchanged since
PARTITION_RELEASE := base/release_1_5

.PHONY: partition-layout-check
partition-layout-check: $(BUILD)/$(PARTITION)/final.gds
	@grep -E " $(PARTITION)/final\.(def|v|gds|odb)$$" $(PARTITION_RELEASE)/layouts.sha256 > $(BUILD)/$(PARTITION)/release_layout.sha256
	@test $$(wc -l < $(BUILD)/$(PARTITION)/release_layout.sha256) -eq 4 || { echo "partition_layout: FAILED, no four checksums"; exit 1; }
	@cd $(BUILD) && sha256sum --check --strict --quiet $(abspath $(BUILD))/$(PARTITION)/release_layout.sha256 \
	  && echo "partition_layout: PASSED, $(BUILD)/$(PARTITION) equals the partition of $(PARTITION_RELEASE)" \
	  || { echo "partition_layout: FAILED, $(BUILD)/$(PARTITION) differs from the partition of $(PARTITION_RELEASE)"; exit 1; }

# Table and picture of the top's patch: each new gate with its spare, each changed net's wire by layer
.PHONY: metal-eco-report
metal-eco-report: $(BUILD)/$(TOP)/final.odb
	$(PYTHON) scripts/eco_table.py --mapped $(BUILD)/$(TOP)/mapped.txt --changes $(BUILD)/$(TOP)/changes.txt \
	  --def $(BUILD)/$(TOP)/final.def --base-def $(BASE_BUILD)/$(TOP)/final.def \
	  --title "Metal-only ECO of $(TOP) on $(BASE_RELEASE)" --out $(BUILD)/$(TOP)/eco_table.rst
	$(GDS_PYTHON) scripts/eco_picture.py --def $(BUILD)/$(TOP)/final.def --lef $(CELL_LEF) \
	  --mapped $(BUILD)/$(TOP)/mapped.txt --changes $(BUILD)/$(TOP)/changes.txt --out $(BUILD)/$(TOP)/eco_patch.png
