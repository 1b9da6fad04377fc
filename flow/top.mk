# ============================================================================
# top.mk : physical flow targets of the top level and partition views
# ============================================================================

# Read after flow.mk, whose stamps, rules and partition targets it uses.

# ============================================================================
# Partition views
# ============================================================================

# The top places the partition by an abstract written from the partition's
# placed database or a later one. Each corner is written in an OpenROAD
# session of its own, because with several corners loaded every view gets
# the slow corner's clock-to-output.
QUADRANT_ABSTRACT_SOURCE ?= 3_place
QUADRANT_VIEWS           := $(QUADRANT_WORK)/views
QUADRANT_VIEW_FILES      := $(QUADRANT_VIEWS)/tcc_quadrant.lef \
                            $(QUADRANT_VIEWS)/tcc_quadrant_slow.lib \
                            $(QUADRANT_VIEWS)/tcc_quadrant_typ.lib \
                            $(QUADRANT_VIEWS)/tcc_quadrant_fast.lib

CELL_LIB_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_NAME     := RM_IHPSG13_1P_512x32_c2_bm_bist
LIBS_slow     := $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/$(SRAM_NAME)_slow_1p08V_125C.lib
LIBS_typ      := $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB_DIR)/$(SRAM_NAME)_typ_1p20V_25C.lib
LIBS_fast     := $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(SRAM_NAME)_fast_1p32V_m55C.lib

VIEW_SESSION   = env PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
                 VIEW_DATABASE=$(QUADRANT_RESULTS)/$(QUADRANT_ABSTRACT_SOURCE).odb \
                 VIEW_SDC=$(PROJECT_DIR)/constraints/tcc_quadrant.sdc VIEW_DIR=$(QUADRANT_VIEWS) \
                 openroad -no_init -exit -threads $(FLOW_THREADS)

$(QUADRANT_STAMPS)/views.sha: FORCE $(QUADRANT_RESULTS)/$(QUADRANT_ABSTRACT_SOURCE).odb
	$(call update_stamp,$@,$(QUADRANT_RESULTS)/$(QUADRANT_ABSTRACT_SOURCE).odb \
	  constraints/tcc_quadrant.sdc flow/hoheria_tcc/abstract.tcl)

$(QUADRANT_VIEW_FILES) &: $(QUADRANT_STAMPS)/views.sha
	@mkdir -p $(QUADRANT_VIEWS)
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(LIBS_$(corner))" $(VIEW_SESSION) \
	  -log $(QUADRANT_VIEWS)/abstract_$(corner).log flow/hoheria_tcc/abstract.tcl &&) true

# ============================================================================
# Top level hoheria_tcc
# ============================================================================

TOP_WORK    := $(PROJECT_DIR)/build/hoheria_tcc
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/hoheria_tcc/base
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_ORFS    := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/hoheria_tcc/config.mk \
               WORK_HOME=$(TOP_WORK) RULES_DIR=$(RULES_DIR) \
               NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp

TOP_RTL      = $(shell python3 -c 'import json;print(" ".join(json.load(open("designs/hoheria_tcc.json"))["files"]))')
TOP_SETTINGS = flow/hoheria_tcc/config.mk flow/hoheria_tcc/setup.tcl $(wildcard flow/lib/*.tcl) \
               $(RULES_DIR)/rules.sha

# synthesis, partition as a black box
$(TOP_STAMPS)/synth.sha: FORCE
	$(call update_stamp,$@,$(TOP_RTL) constraints/hoheria_tcc.sdc flow/hoheria_tcc/config.mk \
	  flow/hoheria_tcc/synth.tcl)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(NOTES_DIR)
	$(TOP_ORFS) TOP_STAGE=synth do-yosys-canonicalize do-yosys
	cp $@ $(TOP_RESULTS)/1_synth.v

# floorplan, partitions, pins, power grid
$(TOP_STAMPS)/floorplan.sha: FORCE $(TOP_RESULTS)/1_2_yosys.v $(QUADRANT_VIEW_FILES)
	$(call update_stamp,$@,$(TOP_STAMPS)/synth.sha $(TOP_SETTINGS) $(QUADRANT_VIEW_FILES) \
	  flow/hoheria_tcc/floorplan.tcl flow/hoheria_tcc/pdn.tcl flow/hoheria_tcc/pin_order.cfg)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(RULES_DIR)/rules.tcl
	$(TOP_ORFS) do-1_synth do-floorplan

# global placement, repair, detailed placement, timing repair
$(TOP_STAMPS)/place.sha: FORCE $(TOP_RESULTS)/2_floorplan.odb
	$(call update_stamp,$@,$(TOP_STAMPS)/floorplan.sha $(TOP_SETTINGS) flow/hoheria_tcc/place.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

.PHONY: top-abstract top-synth top-floorplan top-place top-check

top-abstract: $(QUADRANT_VIEW_FILES)
top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

# ============================================================================
# Checks of the placed top
# ============================================================================

TOP_CHECK = env RULES_DIR=$(RULES_DIR) LEVEL=hoheria_tcc \
            PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
            openroad -no_init -exit -threads $(FLOW_THREADS)

top-check: $(TOP_RESULTS)/3_place.odb
	DATABASE=$(TOP_RESULTS)/3_place.odb $(TOP_CHECK) scripts/check_floorplan_top.tcl
