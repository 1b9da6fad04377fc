# ============================================================================
# flow.mk : physical flow targets, content-hashed stages
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_THREADS  ?= 8
# The clock trunks are routed alone ahead of the other nets and held
# (Hoheria-TCC Specification, section 9.1); TRUNK_ROUTE=0 leaves them
# to the main detailed route, as release 1.0 did.
TRUNK_ROUTE   ?= 1
PROJECT_DIR   := $(abspath .)
RULES_DIR     := $(PROJECT_DIR)/build/rules
NOTES_DIR     := $(PROJECT_DIR)/build/flow_notes

# A stage reruns when the SHA-256 of its inputs changes. Each stamp is
# checked on every call but rewritten only when its content differs, so
# touching a file reruns nothing.
# Paths inside the project are hashed relative to it, so that a build
# folder moved with its clone keeps its stages.
define update_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sed 's| $(PROJECT_DIR)/| |' | sha256sum > $(1).new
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
                    NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp TRUNK_ROUTE=$(TRUNK_ROUTE)

QUADRANT_RTL      = $(shell python3 -c 'import json;print(" ".join(json.load(open("designs/tcc_quadrant.json"))["files"]))')
QUADRANT_SETTINGS = flow/tcc_quadrant/config.mk flow/tcc_quadrant/setup.tcl $(filter-out flow/lib/top.tcl,$(wildcard flow/lib/*.tcl)) \
                    $(RULES_DIR)/rules.sha

# synthesis
# Only the settings ahead of the floorplan section are synthesis inputs.
$(QUADRANT_STAMPS)/synth.sha: FORCE
	$(call update_stamp,$@,$(QUADRANT_RTL) constraints/tcc_quadrant.sdc <(sed -n '1,/^# Floorplan/p' flow/tcc_quadrant/config.mk))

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
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/floorplan.sha $(QUADRANT_SETTINGS) flow/tcc_quadrant/place.tcl flow/tcc_quadrant/channel.tcl)

$(QUADRANT_RESULTS)/3_place.odb: $(QUADRANT_STAMPS)/place.sha
	$(QUADRANT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(QUADRANT_RESULTS)/3_6_place_repair_timing.odb $@

# clock tree, memory clock lead, repair with the tree
$(QUADRANT_STAMPS)/cts.sha: FORCE $(QUADRANT_RESULTS)/3_place.odb
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/place.sha constraints/tcc_quadrant.sdc \
	  flow/tcc_quadrant/clock.tcl)

$(QUADRANT_RESULTS)/4_cts.odb: $(QUADRANT_STAMPS)/cts.sha
	$(QUADRANT_ORFS) do-4_1_cts do-4_cts

# global route with repair and antennas, clock trunks with TRUNK_ROUTE=1,
# detailed route, fill cells
$(QUADRANT_STAMPS)/route.sha: FORCE $(QUADRANT_RESULTS)/4_cts.odb
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/cts.sha flow/tcc_quadrant/route.tcl flow/lib/antenna.tcl <(echo TRUNK_ROUTE=$(TRUNK_ROUTE)))

$(QUADRANT_RESULTS)/5_route.odb: $(QUADRANT_STAMPS)/route.sha
	$(QUADRANT_ORFS) do-5_1_grt
	$(if $(filter 1,$(TRUNK_ROUTE)),$(QUADRANT_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/trunk_step.tcl RUN_LOG_NAME_STEM=5_1_trunk)
	$(QUADRANT_ORFS) do-5_2_route
	$(if $(filter 1,$(TRUNK_ROUTE)),$(QUADRANT_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/antenna_step.tcl RUN_LOG_NAME_STEM=5_2_antenna)
	$(QUADRANT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, parasitics report and GDS
$(QUADRANT_STAMPS)/final.sha: FORCE $(QUADRANT_RESULTS)/5_route.odb
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/route.sha)

$(QUADRANT_RESULTS)/6_final.odb $(QUADRANT_RESULTS)/6_final.gds &: $(QUADRANT_STAMPS)/final.sha
	$(QUADRANT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: quadrant-rules quadrant-synth quadrant-floorplan quadrant-place quadrant-check quadrant-early \
        ci-quadrant quadrant-picture quadrant-cts quadrant-route quadrant-final quadrant-views \
        quadrant-route-picture rule-report rule-report-negative

quadrant-rules: rules
quadrant-synth: $(QUADRANT_RESULTS)/1_synth.odb
quadrant-floorplan: $(QUADRANT_RESULTS)/2_floorplan.odb
quadrant-place: $(QUADRANT_RESULTS)/3_place.odb
quadrant-cts: $(QUADRANT_RESULTS)/4_cts.odb
quadrant-route: $(QUADRANT_RESULTS)/5_route.odb
quadrant-final: $(QUADRANT_RESULTS)/6_final.odb $(QUADRANT_RESULTS)/6_final.gds
quadrant-views: $(QUADRANT_WORK)/views/routed_views.sha256

# ============================================================================
# Views of the routed partition
# ============================================================================

# LEF, and Liberty and SPEF for each corner, from the final database. Each
# corner is written in an OpenROAD session of its own.
QUADRANT_VIEW_DIR    := $(QUADRANT_WORK)/views
QUADRANT_VIEW_CELLS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
QUADRANT_VIEW_SRAM   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
QUADRANT_VIEW_slow   := $(QUADRANT_VIEW_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(QUADRANT_VIEW_SRAM)_slow_1p08V_125C.lib
QUADRANT_VIEW_typ    := $(QUADRANT_VIEW_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(QUADRANT_VIEW_SRAM)_typ_1p20V_25C.lib
QUADRANT_VIEW_fast   := $(QUADRANT_VIEW_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(QUADRANT_VIEW_SRAM)_fast_1p32V_m55C.lib
QUADRANT_ROUTED_VIEWS  := $(addprefix $(QUADRANT_VIEW_DIR)/,tcc_quadrant.lef tcc_quadrant_antenna.lef \
                          tcc_quadrant_slow.lib tcc_quadrant_typ.lib tcc_quadrant_fast.lib \
                          tcc_quadrant_slow.spef tcc_quadrant_typ.spef tcc_quadrant_fast.spef \
                          tcc_quadrant_insertion_slow.txt tcc_quadrant_insertion_typ.txt \
                          tcc_quadrant_insertion_fast.txt)
QUADRANT_VIEW_LEFS     := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                          $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

QUADRANT_VIEW_SESSION = env VIEW_DATABASE=$(QUADRANT_RESULTS)/6_final.odb \
                        VIEW_SDC=$(PROJECT_DIR)/constraints/tcc_quadrant.sdc \
                        VIEW_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
                        VIEW_DIR=$(QUADRANT_VIEW_DIR) \
                        openroad -no_init -exit -threads $(FLOW_THREADS)

$(QUADRANT_STAMPS)/final_views.sha: FORCE $(QUADRANT_RESULTS)/6_final.odb
	$(call update_stamp,$@,$(QUADRANT_STAMPS)/final.sha constraints/tcc_quadrant.sdc flow/tcc_quadrant/views.tcl \
	  flow/handoff/antenna.py)

# The top reads the abstract with antenna areas on its pins, summed from
# the gates and drivers behind each port as the hand-off's LEF has them.
# The record lists the hashes of the views that one run wrote together.
$(QUADRANT_VIEW_DIR)/routed_views.sha256: $(QUADRANT_STAMPS)/final_views.sha
	@mkdir -p $(QUADRANT_VIEW_DIR)
	$(foreach corner,slow typ fast,VIEW_CORNER=$(corner) VIEW_LIBS="$(QUADRANT_VIEW_$(corner))" $(QUADRANT_VIEW_SESSION) \
	  -log $(QUADRANT_VIEW_DIR)/views_$(corner).log flow/tcc_quadrant/views.tcl &&) true
	$(or $(PYTHON_EXE),python3) flow/handoff/antenna.py --abstract $(QUADRANT_VIEW_DIR)/tcc_quadrant.lef \
	  --ports $(QUADRANT_VIEW_DIR)/tcc_quadrant_ports.txt --library $(QUADRANT_VIEW_LEFS) \
	  --out $(QUADRANT_VIEW_DIR)/tcc_quadrant_antenna.lef --table $(QUADRANT_VIEW_DIR)/antenna.txt
	sha256sum $(QUADRANT_ROUTED_VIEWS) > $@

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
# Rule report
# ============================================================================

# Every routed database of both levels, each with its own report. A level
# whose database is missing fails, and so does the target.
RULE_REPORT = env RULES_DIR=$(RULES_DIR) PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
              openroad -no_init -exit -threads $(FLOW_THREADS)

rule-report: $(QUADRANT_RESULTS)/6_final.odb $(RULES_DIR)/rules.tcl
	@status=0; \
	for level in tcc_quadrant hoheria_tcc; do \
	  LEVEL=$$level DATABASE=$(PROJECT_DIR)/build/$$level/results/ihp-sg13g2/$$level/base/6_final.odb \
	    REPORT=$(PROJECT_DIR)/build/$$level/rule_report.txt $(RULE_REPORT) scripts/rule_report.tcl || status=1; \
	done; \
	exit $$status

# The report must fail on the partition's database before routing, whose
# clock trunk nets have no wires, on the routed database with a trunk net
# run 5 um sideways on Metal3, and on a database that is missing.
RULE_NEGATIVE_DIR := $(PROJECT_DIR)/build/checks/negative

rule-report-negative:
	@mkdir -p $(RULE_NEGATIVE_DIR)
	! LEVEL=tcc_quadrant DATABASE=$(QUADRANT_RESULTS)/4_cts.odb REPORT=$(RULE_NEGATIVE_DIR)/rule_cts.txt \
	  $(RULE_REPORT) scripts/rule_report.tcl > $(RULE_NEGATIVE_DIR)/rule_cts.log 2>&1
	grep -q 'is not routed' $(RULE_NEGATIVE_DIR)/rule_cts.txt
	DATABASE=$(QUADRANT_RESULTS)/6_final.odb NET=core_clk LAYER=Metal3 OUT=$(RULE_NEGATIVE_DIR)/trunk_sideways.odb \
	  $(RULE_REPORT) scripts/trunk_negative.tcl > $(RULE_NEGATIVE_DIR)/trunk_sideways.log 2>&1
	! LEVEL=tcc_quadrant DATABASE=$(RULE_NEGATIVE_DIR)/trunk_sideways.odb REPORT=$(RULE_NEGATIVE_DIR)/rule_sideways.txt \
	  $(RULE_REPORT) scripts/rule_report.tcl > $(RULE_NEGATIVE_DIR)/rule_sideways.log 2>&1
	grep -q 'core_clk has a Metal3 wire' $(RULE_NEGATIVE_DIR)/rule_sideways.txt
	! LEVEL=tcc_quadrant DATABASE=$(RULE_NEGATIVE_DIR)/absent.odb REPORT=$(RULE_NEGATIVE_DIR)/rule_absent.txt \
	  $(RULE_REPORT) scripts/rule_report.tcl > $(RULE_NEGATIVE_DIR)/rule_absent.log 2>&1
	grep -q 'absent.odb is not readable' $(RULE_NEGATIVE_DIR)/rule_absent.log
	@echo "rule report negative: all three broken inputs were refused"

# ============================================================================
# Layout picture
# ============================================================================

quadrant-picture: $(QUADRANT_RESULTS)/3_place.odb
	@mkdir -p $(NOTES_DIR)
	printf 'read_db %s\nsave_image -resolution 1.0 %s\n' $< $(NOTES_DIR)/tcc_quadrant_place.png > $(NOTES_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) $(NOTES_DIR)/picture.tcl

quadrant-route-picture: $(QUADRANT_RESULTS)/6_final.odb
	@mkdir -p $(NOTES_DIR)
	printf 'read_db %s\nsave_image -resolution 1.0 %s\n' $< $(NOTES_DIR)/tcc_quadrant_route.png > $(NOTES_DIR)/route_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) $(NOTES_DIR)/route_picture.tcl
