# Modra-RPU implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Block and run settings
BLOCK ?= rpu_bank
NUM_THREADS ?= 4
RTL_DIRS ?= rtl
SDC_FILE ?= constraints/$(BLOCK)_func.sdc
SHIFT_SDC_FILE ?= constraints/$(BLOCK)_shift.sdc
SDC_INPUTS ?= $(sort $(SDC_FILE) $(wildcard constraints/rpu_common.sdc constraints/$(BLOCK)_*.sdc))
BUILD_ROOT ?= build
BUILD_DIR ?= $(BUILD_ROOT)/$(BLOCK)
KIT_DIR ?= build/kit
VIEWS_DIR ?= $(BUILD_ROOT)/views
VIEW_SOURCE ?= 3_place

# Partitions under a top. PARTITION_BUILDS=no takes their views from
# VIEWS_DIR and their GDS from BLOCK_GDS_ROOT as they stand, without making
# them, so that a top run never starts a partition rebuild.
PARTITION_BUILDS ?= yes
BLOCK_GDS_ROOT ?= $(BUILD_ROOT)

# Flow files
FLOW_DIR := flow
STAGES := $(FLOW_DIR)/stages
STAMP := $(FLOW_DIR)/lib/stamp.sh
KLAYOUT_TECH := /opt/orfs/flow/platforms/asap7/KLayout/asap7.lyt
setting = $(shell echo 'source $(FLOW_DIR)/$(BLOCK)/setup.tcl; puts $$$(1)' | tclsh)
BLACK_BOXES := $(call setting,black_boxes)
GRID_SCRIPT := $(FLOW_DIR)/$(call setting,grid_script)
GRID_FILES := $(wildcard $(FLOW_DIR)/$(BLOCK)/bump_columns.tcl)
RTL_FILES := $(shell tclsh $(FLOW_DIR)/lib/rtl_files.tcl $(BLOCK) "$(RTL_DIRS)")
LIBRARY := $(FLOW_DIR)/lib/kit.tcl $(FLOW_DIR)/lib/flow.tcl $(FLOW_DIR)/$(BLOCK)/setup.tcl \
  $(wildcard $(FLOW_DIR)/$(BLOCK)/rc.tcl)
OUTLINE_FILES := $(foreach box,$(call setting,outline_blocks),$(BUILD_ROOT)/$(box)/2_floorplan.outline)
ECO_SCRIPTS := $(foreach script,$(shell echo 'source $(FLOW_DIR)/$(BLOCK)/setup.tcl; \
  if {[info exists eco_scripts]} {puts $$eco_scripts}' | tclsh),$(FLOW_DIR)/$(script))
# A level with a routing script of its own (the top) routes by it, with the
# procedures for routed designs
ROUTED_FILES := $(wildcard $(FLOW_DIR)/$(BLOCK)/routed.tcl)
ROUTE_FILES := $(strip $(wildcard $(FLOW_DIR)/$(BLOCK)/route.tcl) $(ROUTED_FILES))
ROUTED := 5_route
# A level with an eco_route script makes its engineering change and routes
# it in stages of their own, and its finish starts from their database
ECO_ROUTE_SCRIPT := $(wildcard $(FLOW_DIR)/$(BLOCK)/eco_route.tcl)
# Hold swaps in place, shared by the change and its mending
SWAP_FILES := $(wildcard $(FLOW_DIR)/$(BLOCK)/swaps.tcl)
ECO_FILES := $(FLOW_DIR)/$(BLOCK)/eco.tcl $(ECO_SCRIPTS) $(ROUTED_FILES) $(SWAP_FILES)
FINISH_FROM := $(if $(ECO_ROUTE_SCRIPT),6_eco,$(ROUTED))
FINISH_FILES := $(if $(ECO_ROUTE_SCRIPT),$(ROUTED_FILES),$(ECO_FILES))
BLOCK_VIEW_FILES := $(foreach box,$(BLACK_BOXES),$(VIEWS_DIR)/$(box)/$(box).lef \
  $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(box)/$(box)_$(corner).lib))

# Settings for the tools, given on each command line and not exported, so
# that the make of another block does not inherit them
STAGE_ENV = FLOW_DIR=$(FLOW_DIR) BLOCK=$(BLOCK) NUM_THREADS=$(NUM_THREADS) \
  SDC_FILE=$(SDC_FILE) SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) KIT_DIR=$(KIT_DIR) \
  RTL_FILES="$(RTL_FILES)" OUTPUT_DIR=$(BUILD_DIR) BUILD_ROOT=$(BUILD_ROOT) BLOCK_GDS_ROOT=$(BLOCK_GDS_ROOT) BLOCK_VIEWS=$(VIEWS_DIR) \
  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(KIT_DIR))/runtime

# Show warnings, errors and the flow's own progress lines; the log has the rest
PROGRESS := grep --line-buffered -E '^\[(ERROR|WARNING)|^(Error|FAIL)|^(Reading|Scan [a-z]+|Floorplan|Cells|Timing|Clock|Route|Check|Views|GDS|Picture|Drop): ' || true

# Run a stage, then draw its database. The picture runs on its own, so that
# a fault of the viewer never fails a stage.
define openroad_stage
	@echo "== $(BLOCK): $(1) at $$(date -u +%H:%M:%S)"
	@$(STAGE_ENV) openroad -no_splash -exit $(STAGES)/$(1).tcl 2>&1 | tee $(BUILD_DIR)/$(2).log \
	  | { $(PROGRESS); }
	@$(STAGE_ENV) PICTURE_DB=$(BUILD_DIR)/$(2).odb PICTURE=$(BUILD_DIR)/reports/$(2).png \
	  openroad -no_splash -exit $(STAGES)/picture.tcl > $(BUILD_DIR)/$(2)_picture.log 2>&1 \
	  || echo "Picture: not drawn, see $(BUILD_DIR)/$(2)_picture.log"
endef

.PHONY: synth floorplan place cts route eco finish gds check-place ci-place views block-views block-outlines \
  block-gds clean-block FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/$(FINISH_FROM).odb
finish: $(BUILD_DIR)/6_final.odb
check-place: $(BUILD_DIR)/3_place.check

# CI: the main partition through global placement, with its checks
ci-place:
	$(MAKE) BLOCK=rpu_bank check-place

$(BUILD_DIR):
	@mkdir -p $@

$(KIT_DIR):
	@mkdir -p $@ && mkdir -m 700 -p $@/runtime

# The kit's unpacking, keyed like every stage on its inputs' content, so
# that a fresh checkout with the build folder kept does not unpack and
# synthesize again only because its files are new
$(KIT_DIR)/unpack.inputs: FORCE | $(KIT_DIR)
	@$(STAMP) $@ $(FLOW_DIR)/lib/unpack_libs.tcl $(FLOW_DIR)/lib/kit.tcl

$(KIT_DIR)/unpacked: $(KIT_DIR)/unpack.inputs
	@tclsh $(FLOW_DIR)/lib/unpack_libs.tcl $(KIT_DIR)
	@touch $@

# Synthesis
$(BUILD_DIR)/1_synth.inputs: FORCE | $(BUILD_DIR)
	@$(STAMP) $@ $(RTL_FILES) $(STAGES)/synth.tcl $(FLOW_DIR)/lib/kit.tcl \
	  $(FLOW_DIR)/$(BLOCK)/setup.tcl

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.inputs $(KIT_DIR)/unpacked
	@echo "== $(BLOCK): synthesis at $$(date -u +%H:%M:%S)"
	@$(STAGE_ENV) yosys -q -l $(BUILD_DIR)/1_synth.log -c $(STAGES)/synth.tcl 2>&1 | { $(PROGRESS); }
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/reports/synth_stat.txt

# Floorplan, scan swap and power grid
$(BUILD_DIR)/2_floorplan.inputs: $(BUILD_DIR)/1_synth.v block-views block-outlines FORCE
	@$(STAMP) $@ $(BUILD_DIR)/1_synth.v $(BLOCK_VIEW_FILES) $(OUTLINE_FILES) $(SDC_INPUTS) $(STAGES)/floorplan.tcl \
	  $(LIBRARY) $(FLOW_DIR)/lib/outline.tcl $(FLOW_DIR)/$(BLOCK)/floorplan.tcl $(GRID_SCRIPT) $(GRID_FILES) \
	  scripts/scan_swap.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.inputs
	$(call openroad_stage,floorplan,2_floorplan)

# Placement, scan stitch and repair at the slow corner
$(BUILD_DIR)/3_place.inputs: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/2_floorplan.odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/place.tcl \
	  $(LIBRARY) scripts/scan_stitch.tcl

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.inputs
	$(call openroad_stage,place,3_place)

$(BUILD_DIR)/3_place.check.inputs: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/3_place.odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/check.tcl $(LIBRARY)

$(BUILD_DIR)/3_place.check: $(BUILD_DIR)/3_place.check.inputs
	@echo "== $(BLOCK): placement checks"
	@$(STAGE_ENV) CHECK_DB=$(BUILD_DIR)/3_place.odb openroad -no_splash -exit $(STAGES)/check.tcl 2>&1 \
	  | tee $(BUILD_DIR)/3_place_check.log | { $(PROGRESS); }
	@cp $(BUILD_DIR)/reports/check.txt $@

# Clock tree
$(BUILD_DIR)/4_cts.inputs: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/3_place.odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/cts.tcl \
	  $(LIBRARY) $(FLOW_DIR)/$(BLOCK)/clock.tcl

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.inputs
	$(call openroad_stage,cts,4_cts)

# Routing. A level with a routing script of its own (the top) routes
# globally, with its repair rounds, in one stage and in detail in the next.
ifneq ($(ROUTE_FILES),)
$(BUILD_DIR)/5_1_global_route.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/4_cts.odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/route_global.tcl \
	  $(LIBRARY) $(ROUTE_FILES)

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/5_1_global_route.inputs
	$(call openroad_stage,route_global,5_1_global_route)

$(BUILD_DIR)/5_route.inputs: $(BUILD_DIR)/5_1_global_route.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/5_1_global_route.odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/route_detail.tcl \
	  $(LIBRARY) $(FLOW_DIR)/$(BLOCK)/route_detail.tcl $(ROUTED_FILES)
else
$(BUILD_DIR)/5_route.inputs: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/4_cts.odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/route.tcl $(LIBRARY) \
	  $(ROUTE_FILES)
endif

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_route.inputs
	$(call openroad_stage,$(if $(ROUTE_FILES),route_detail,route),5_route)

# Engineering change and its routing in stages of their own, at a level
# with an eco_route script (the top)
$(BUILD_DIR)/6_eco_cells.inputs: $(BUILD_DIR)/$(ROUTED).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$(ROUTED).odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/eco.tcl \
	  $(LIBRARY) $(ECO_FILES)

$(BUILD_DIR)/6_eco_cells.odb: $(BUILD_DIR)/6_eco_cells.inputs
	$(call openroad_stage,eco,6_eco_cells)

$(BUILD_DIR)/6_eco_routed.inputs: $(BUILD_DIR)/6_eco_cells.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/6_eco_cells.odb $(BUILD_DIR)/6_eco_nets.txt $(BLOCK_VIEW_FILES) $(SDC_INPUTS) \
	  $(STAGES)/eco_route.tcl $(LIBRARY) $(ECO_ROUTE_SCRIPT) $(ROUTED_FILES)

$(BUILD_DIR)/6_eco_routed.odb: $(BUILD_DIR)/6_eco_routed.inputs
	$(call openroad_stage,eco_route,6_eco_routed)

# Router violations that the change's routing leaves, mended in a stage of
# their own
$(BUILD_DIR)/6_eco.inputs: $(BUILD_DIR)/6_eco_routed.odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/6_eco_routed.odb $(BUILD_DIR)/reports/6_eco_routed_violations.txt $(BLOCK_VIEW_FILES) $(SDC_INPUTS) \
	  $(STAGES)/mend.tcl $(LIBRARY) $(FLOW_DIR)/$(BLOCK)/mend.tcl $(ROUTED_FILES) $(SWAP_FILES)

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_eco.inputs
	$(call openroad_stage,mend,6_eco)

# Fill, ECO (where no stage of its own makes it) and final reports
$(BUILD_DIR)/6_final.inputs: $(BUILD_DIR)/$(FINISH_FROM).odb FORCE
	@$(STAMP) $@ $(BUILD_DIR)/$(FINISH_FROM).odb $(BLOCK_VIEW_FILES) $(SDC_INPUTS) $(STAGES)/finish.tcl \
	  $(LIBRARY) $(FINISH_FILES)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.inputs
	$(call openroad_stage,finish,6_final)

# Stream-out, with the partitions' own GDS at the top
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds.inputs: $(BUILD_DIR)/6_final.odb block-gds FORCE
	@$(STAMP) $@ $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.stream $(STAGES)/gds.py \
	  $(foreach box,$(BLACK_BOXES),$(BLOCK_GDS_ROOT)/$(box)/6_final.gds)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.gds.inputs
	@echo "== $(BLOCK): GDS at $$(date -u +%H:%M:%S)"
	@klayout -zz -rd def_file=$(BUILD_DIR)/6_final.def -rd stream_list=$(BUILD_DIR)/6_final.stream \
	  -rd layer_tech=$(KLAYOUT_TECH) -rd allow_empty='fake.*' -rd out_file=$@ -r $(STAGES)/gds.py \
	  2>&1 | tee $(BUILD_DIR)/6_final_gds.log | { $(PROGRESS); }

block-gds:
	@[ "$(PARTITION_BUILDS)" = no ] || for box in $(BLACK_BOXES); do \
	  $(MAKE) --no-print-directory BLOCK=$$box BUILD_DIR=$(BUILD_ROOT)/$$box gds || exit 1; \
	done

# Abstract views of a partition for the top, one corner a session
views: $(VIEWS_DIR)/$(BLOCK)/$(BLOCK).lef

$(VIEWS_DIR)/$(BLOCK)/views.inputs: $(BUILD_DIR)/$(VIEW_SOURCE).odb FORCE
	@mkdir -p $(dir $@)
	@$(STAMP) $@ $(BUILD_DIR)/$(VIEW_SOURCE).odb $(SDC_INPUTS) $(STAGES)/views.tcl $(FLOW_DIR)/lib/merge_models.tcl $(LIBRARY)

$(VIEWS_DIR)/$(BLOCK)/$(BLOCK).lef: $(VIEWS_DIR)/$(BLOCK)/views.inputs
	@for corner in slow typical fast; do \
	  echo "== $(BLOCK): views at $$corner"; \
	  $(STAGE_ENV) VIEW_DB=$(BUILD_DIR)/$(VIEW_SOURCE).odb VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS_DIR)/$(BLOCK) \
	    openroad -no_splash -exit $(STAGES)/views.tcl 2>&1 \
	    | tee $(BUILD_DIR)/views_$$corner.log | { $(PROGRESS); } || exit 1; \
	done

# Floorplans of the partitions that this one takes its size from
block-outlines:
	@[ "$(PARTITION_BUILDS)" = no ] || for box in $(call setting,outline_blocks); do \
	  $(MAKE) --no-print-directory BLOCK=$$box BUILD_DIR=$(BUILD_ROOT)/$$box floorplan || exit 1; \
	done

# Views of the partitions that this level instantiates
block-views:
	@[ "$(PARTITION_BUILDS)" = no ] || for box in $(BLACK_BOXES); do \
	  $(MAKE) --no-print-directory BLOCK=$$box BUILD_DIR=$(BUILD_ROOT)/$$box views || exit 1; \
	done

clean-block:
	rm -rf $(BUILD_DIR)

FORCE:

# Project tests: own checks and their bad inputs, on the RTL and the placed bank
.PHONY: test model
test:
	@tests/run.sh

# Ordering protocol models, outside CI
model:
	@$(MAKE) --no-print-directory -C model

# Every level from a clean checkout to GDS, sign-off and the project's own checks
.PHONY: signoff
signoff:
	@scripts/signoff_all.sh

# Hand-off views of every level
include $(FLOW_DIR)/handoff.mk
