# ============================================================================
# flow.mk : physical flow targets, content-hashed stages
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_THREADS  ?= 8
PROJECT_DIR   := $(abspath .)
RULES_DIR     := $(PROJECT_DIR)/build/rules
NOTES_DIR     := $(PROJECT_DIR)/build/flow_notes

# A stage reruns when the SHA-256 of its inputs changes. Each stamp is
# checked on every call but rewritten only when its content differs, so
# touching a file reruns nothing.
define update_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Manufacturability rules
# ============================================================================

RULES_INPUTS := flow/rules/make_rules.tcl \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(RULES_DIR)/rules.sha: FORCE
	$(call update_stamp,$@,$(RULES_INPUTS))

$(RULES_DIR)/rules.tcl: $(RULES_DIR)/rules.sha
	tclsh flow/rules/make_rules.tcl $(RULES_DIR)

.PHONY: rules
rules: $(RULES_DIR)/rules.tcl

# ============================================================================
# Partition tcc_quadrant
# ============================================================================

QUADRANT_WORK    := $(PROJECT_DIR)/build/tcc_quadrant
QUADRANT_RESULTS := $(QUADRANT_WORK)/results/ihp-sg13g2/tcc_quadrant/base
QUADRANT_STAMPS  := $(QUADRANT_WORK)/stamps
QUADRANT_ORFS    := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(PROJECT_DIR)/flow/tcc_quadrant/config.mk \
                    WORK_HOME=$(QUADRANT_WORK) RULES_DIR=$(RULES_DIR) \
                    NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp

QUADRANT_RTL      = $(shell python3 -c 'import json;print(" ".join(json.load(open("designs/tcc_quadrant.json"))["files"]))')
QUADRANT_SETTINGS = flow/tcc_quadrant/config.mk flow/tcc_quadrant/setup.tcl $(wildcard flow/lib/*.tcl) \
                    $(RULES_DIR)/rules.sha

# synthesis
$(QUADRANT_STAMPS)/synth.sha: FORCE
	$(call update_stamp,$@,$(QUADRANT_RTL) constraints/tcc_quadrant.sdc flow/tcc_quadrant/config.mk)

$(QUADRANT_RESULTS)/1_synth.odb: $(QUADRANT_STAMPS)/synth.sha
	$(QUADRANT_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, macros, power grid
$(QUADRANT_STAMPS)/floorplan.sha: FORCE $(QUADRANT_RESULTS)/1_synth.odb $(RULES_DIR)/rules.sha
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/synth.sha $(QUADRANT_SETTINGS) \
	  flow/tcc_quadrant/floorplan.tcl flow/tcc_quadrant/pdn.tcl flow/tcc_quadrant/pin_order.cfg)

$(QUADRANT_RESULTS)/2_floorplan.odb: $(QUADRANT_STAMPS)/floorplan.sha $(RULES_DIR)/rules.tcl
	$(QUADRANT_ORFS) do-floorplan

# global placement, repair, detailed placement, timing repair
$(QUADRANT_STAMPS)/place.sha: FORCE $(QUADRANT_RESULTS)/2_floorplan.odb
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/floorplan.sha $(QUADRANT_SETTINGS) flow/tcc_quadrant/place.tcl)

$(QUADRANT_RESULTS)/3_place.odb: $(QUADRANT_STAMPS)/place.sha
	$(QUADRANT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(QUADRANT_RESULTS)/3_6_place_repair_timing.odb $@

.PHONY: quadrant-rules quadrant-synth quadrant-floorplan quadrant-place quadrant-check quadrant-early \
        ci-quadrant quadrant-picture

quadrant-rules: rules
quadrant-synth: $(QUADRANT_RESULTS)/1_synth.odb
quadrant-floorplan: $(QUADRANT_RESULTS)/2_floorplan.odb
quadrant-place: $(QUADRANT_RESULTS)/3_place.odb

# ============================================================================
# Checks of the placed partition
# ============================================================================

QUADRANT_CHECK = env RULES_DIR=$(RULES_DIR) LEVEL=tcc_quadrant DATABASE=$(QUADRANT_RESULTS)/3_place.odb \
                 PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
                 openroad -no_init -exit -threads $(FLOW_THREADS)

quadrant-check: $(QUADRANT_RESULTS)/3_place.odb
	SIGNOFF_MODE=func $(QUADRANT_CHECK) scripts/check_placed.tcl
	SIGNOFF_MODE=shift $(QUADRANT_CHECK) scripts/check_placed.tcl
	$(QUADRANT_CHECK) scripts/check_floorplan.tcl

quadrant-early: $(QUADRANT_RESULTS)/3_place.odb
	signoff run signoff/tcc_quadrant.toml --early $<

ci-quadrant: quadrant-check

# ============================================================================
# Layout picture
# ============================================================================

quadrant-picture: $(QUADRANT_RESULTS)/3_place.odb
	@mkdir -p $(NOTES_DIR)
	printf 'read_db %s\nsave_image -resolution 1.0 %s\n' $< $(NOTES_DIR)/tcc_quadrant_place.png > $(NOTES_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) $(NOTES_DIR)/picture.tcl
