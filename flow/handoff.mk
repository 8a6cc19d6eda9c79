# Hand-off views

# Hand-off settings. No hand-off target has a final product as its
# prerequisite, because make would then rebuild that product's stage.
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_TOP ?= rpu_top
HANDOFF_PARTITIONS := $(shell echo 'source $(FLOW_DIR)/$(HANDOFF_TOP)/setup.tcl; puts $$black_boxes' | tclsh)
HANDOFF_LEVELS := $(HANDOFF_TOP) $(HANDOFF_PARTITIONS)
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF_DIR).partial
HANDOFF_PROGRESS := grep --line-buffered -E '^\[(ERROR|WARNING)|^(Error|FAIL)|^Handoff: ' || true

# Settings for the sessions of one level
handoff_env = FLOW_DIR=$(FLOW_DIR) BLOCK=$(1) NUM_THREADS=$(NUM_THREADS) BLOCK_VIEWS=$(VIEWS_DIR) \
  OUTPUT_DIR=$(HANDOFF_WORK)/logs/$(1) HANDOFF_LEVEL_DIR=$(HANDOFF_WORK)/$(1) \
  HANDOFF_DB=$(BUILD_ROOT)/$(1)/6_final.odb HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(1).spef

.PHONY: handoff handoff-inputs $(addprefix handoff-,$(HANDOFF_LEVELS))

# Final products that the hand-off reads
handoff-inputs:
	@echo "== hand-off inputs"
	@BUILD_ROOT=$(BUILD_ROOT) VIEWS_DIR=$(VIEWS_DIR) HANDOFF_TOP=$(HANDOFF_TOP) \
	  HANDOFF_PARTITIONS="$(HANDOFF_PARTITIONS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
	  tclsh $(STAGES)/handoff_inputs.tcl
	@if [ -e $(HANDOFF_DIR) ] && [ ! -f $(HANDOFF_DIR)/SHA256SUMS ]; then \
	  echo "Handoff: FAIL, $(HANDOFF_DIR) exists and is not a hand-off folder"; exit 1; fi
	@rm -rf $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_WORK)

# Netlists, parasitics and constraints of one level, and its copied views
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%: handoff-inputs
	@echo "== $*: hand-off netlists and parasitics"
	@mkdir -p $(HANDOFF_WORK)/$* $(HANDOFF_WORK)/logs/$*
	@$(call handoff_env,$*) openroad -no_splash -exit $(STAGES)/handoff.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/logs/$*/handoff.log | { $(HANDOFF_PROGRESS); }
	@for mode in $(HANDOFF_MODES); do \
	  for step in write check; do \
	    echo "== $*: hand-off constraints, mode $$mode, $$step"; \
	    $(call handoff_env,$*) HANDOFF_MODE=$$mode HANDOFF_STEP=$$step HANDOFF_SDC=constraints/$*_$$mode.sdc \
	      openroad -no_splash -exit $(STAGES)/handoff_sdc.tcl 2>&1 \
	      | tee $(HANDOFF_WORK)/logs/$*/sdc_$${mode}_$$step.log | { $(HANDOFF_PROGRESS); } || exit 1; \
	  done; \
	done
	@cp $(BUILD_ROOT)/$*/scan_chains.txt $(HANDOFF_WORK)/$*/$*_scan_chains.txt
	@$(if $(filter $*,$(HANDOFF_TOP)), \
	  cp $(BUILD_ROOT)/$*/6_final.gds $(HANDOFF_WORK)/$*/$*.gds, \
	  cp $(BUILD_ROOT)/$*/6_final.gds $(VIEWS_DIR)/$*/$*.lef $(VIEWS_DIR)/$*/$*_*.lib $(HANDOFF_WORK)/$*/)
	@echo "Handoff: $* copied from $(BUILD_ROOT)/$*$(if $(filter $*,$(HANDOFF_TOP)),, and $(VIEWS_DIR)/$*)"

# Check the GDS, list the sources, sum every file and put the folder in place
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@echo "== hand-off GDS"
	@klayout -zz -rd top_gds=$(HANDOFF_WORK)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds -rd top_name=$(HANDOFF_TOP) \
	  -rd partitions="$(foreach box,$(HANDOFF_PARTITIONS),$(box)=$(HANDOFF_WORK)/$(box)/6_final.gds)" \
	  -rd allow_empty='fake.*' -rd report=$(HANDOFF_WORK)/black_boxes.txt -r $(STAGES)/handoff_gds.py 2>&1 \
	  | tee $(HANDOFF_WORK)/logs/gds.log | { $(HANDOFF_PROGRESS); }
	@{ for level in $(HANDOFF_LEVELS); do \
	    echo "$$level/*.v $$level/*.spef $$level/*.sdc: written from $(BUILD_ROOT)/$$level/6_final.odb"; \
	    echo "$$level/*.gds $$level/*_scan_chains.txt: copied from $(BUILD_ROOT)/$$level"; \
	  done; \
	  for box in $(HANDOFF_PARTITIONS); do echo "$$box/*.lef $$box/*.lib: copied from $(VIEWS_DIR)/$$box"; done; \
	} > $(HANDOFF_WORK)/sources.txt
	@cd $(HANDOFF_WORK) && find . -type f ! -path './logs/*' ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@rm -rf $(HANDOFF_DIR)
	@mv $(HANDOFF_WORK) $(HANDOFF_DIR)
	@echo "Handoff: $(HANDOFF_DIR), $$(grep -c . $(HANDOFF_DIR)/SHA256SUMS) files"
