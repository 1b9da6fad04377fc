# ============================================================================
# top.mk : physical flow targets of the top level and partition views
# ============================================================================

# Read after flow.mk, whose stamps, rules and partition targets it uses.

# ============================================================================
# Partition views
# ============================================================================

# The top places the partition by the LEF and the Liberty views of its
# routed database, which quadrant-views writes one corner to a session.
QUADRANT_VIEWS      := $(QUADRANT_VIEW_DIR)
QUADRANT_VIEW_FILES := $(QUADRANT_VIEWS)/tcc_quadrant_antenna.lef \
                       $(QUADRANT_VIEWS)/tcc_quadrant_slow.lib \
                       $(QUADRANT_VIEWS)/tcc_quadrant_typ.lib \
                       $(QUADRANT_VIEWS)/tcc_quadrant_fast.lib \
                       $(QUADRANT_VIEWS)/tcc_quadrant_insertion_slow.txt

$(QUADRANT_VIEW_FILES) &: $(QUADRANT_VIEW_DIR)/routed_views.sha256
	@test -s $@

# ============================================================================
# Top level hoheria_tcc
# ============================================================================

TOP_WORK    := $(PROJECT_DIR)/build/hoheria_tcc
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/hoheria_tcc/base
TOP_STAMPS  := $(TOP_WORK)/stamps
TOP_ORFS    := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(PROJECT_DIR)/flow/hoheria_tcc/config.mk \
               WORK_HOME=$(TOP_WORK) RULES_DIR=$(RULES_DIR) \
               NUM_CORES=$(FLOW_THREADS) TMPDIR=/tmp TRUNK_ROUTE=$(TRUNK_ROUTE)

TOP_RTL      = $(shell python3 -c 'import json;print(" ".join(json.load(open("designs/hoheria_tcc.json"))["files"]))')
TOP_SETTINGS = flow/hoheria_tcc/config.mk flow/hoheria_tcc/setup.tcl $(wildcard flow/lib/*.tcl) \
               $(RULES_DIR)/rules.sha

# synthesis, partition as a black box
# Only the settings ahead of the floorplan section are synthesis inputs.
$(TOP_STAMPS)/synth.sha: FORCE
	$(call update_stamp,$@,$(TOP_RTL) constraints/hoheria_tcc.sdc <(sed -n '1,/^# Floorplan/p' flow/hoheria_tcc/config.mk) \
	  flow/hoheria_tcc/synth.tcl)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(NOTES_DIR)
	$(TOP_ORFS) TOP_STAGE=synth do-yosys-canonicalize do-yosys
	cp $@ $(TOP_RESULTS)/1_synth.v

# floorplan, partitions, pins, power grid
$(TOP_STAMPS)/floorplan.sha: FORCE $(TOP_RESULTS)/1_2_yosys.v $(QUADRANT_VIEW_FILES) $(RULES_DIR)/rules.sha
	$(call update_stamp,$@,$(TOP_STAMPS)/synth.sha $(TOP_SETTINGS) $(QUADRANT_VIEW_FILES) \
	  flow/hoheria_tcc/floorplan.tcl flow/hoheria_tcc/pdn.tcl flow/hoheria_tcc/pin_order.cfg)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(RULES_DIR)/rules.tcl
	$(TOP_ORFS) do-1_synth do-floorplan

# global placement, repair, detailed placement, timing repair
$(TOP_STAMPS)/place.sha: FORCE $(TOP_RESULTS)/2_floorplan.odb
	$(call update_stamp,$@,$(TOP_STAMPS)/floorplan.sha $(TOP_SETTINGS) flow/hoheria_tcc/place.tcl flow/hoheria_tcc/resize.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $@

# clock tree and repair with the tree
$(TOP_STAMPS)/cts.sha: FORCE $(TOP_RESULTS)/3_place.odb
	$(call update_stamp,$@,$(TOP_STAMPS)/place.sha constraints/hoheria_tcc.sdc flow/hoheria_tcc/clock.tcl flow/hoheria_tcc/balance.tcl flow/hoheria_tcc/branches.tcl \
	  flow/hoheria_tcc/partition_clock.tcl)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) do-4_1_cts do-4_cts

# partition pin antennas, global route with repair, clock trunks with
# TRUNK_ROUTE=1, detailed route, fill
$(TOP_STAMPS)/route.sha: FORCE $(TOP_RESULTS)/4_cts.odb
	$(call update_stamp,$@,$(TOP_STAMPS)/cts.sha flow/hoheria_tcc/route.tcl flow/lib/antenna.tcl <(echo TRUNK_ROUTE=$(TRUNK_ROUTE)))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_STAMPS)/route.sha
	$(TOP_ORFS) do-5_1_grt
	$(if $(filter 1,$(TRUNK_ROUTE)),$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/trunk_step.tcl RUN_LOG_NAME_STEM=5_1_trunk)
	$(TOP_ORFS) do-5_2_route
	$(if $(filter 1,$(TRUNK_ROUTE)),$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/lib/antenna_step.tcl RUN_LOG_NAME_STEM=5_2_antenna)
	$(TOP_ORFS) do-5_3_fillcell do-5_route.sdc

# timing ECO round on the extracted routed top, its check one corner and
# mode to a session on its own result, and up to two mends (eco_round.sh);
# 5_route.odb stands only once the check has passed
$(TOP_STAMPS)/eco.sha: FORCE $(TOP_RESULTS)/5_3_fillcell.odb
	$(call update_stamp,$@,$(TOP_STAMPS)/route.sha flow/hoheria_tcc/eco_round.sh flow/hoheria_tcc/eco_extract.tcl \
	  flow/hoheria_tcc/eco.tcl flow/hoheria_tcc/eco_check.tcl flow/hoheria_tcc/balance.tcl flow/hoheria_tcc/branches.tcl)

TOP_ECO_ENV = ECO_ORFS='$(TOP_ORFS)' ECO_RESULTS=$(TOP_RESULTS) \
              ECO_LOGS=$(TOP_WORK)/logs/ihp-sg13g2/hoheria_tcc/base ECO_THREADS=$(FLOW_THREADS) \
              ECO_LIBS_slow="$(firstword $(QUADRANT_VIEW_slow)) $(QUADRANT_VIEWS)/tcc_quadrant_slow.lib" \
              ECO_LIBS_fast="$(firstword $(QUADRANT_VIEW_fast)) $(QUADRANT_VIEWS)/tcc_quadrant_fast.lib" \
              ECO_SDC=$(PROJECT_DIR)/constraints/hoheria_tcc.sdc

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco.sha
	env $(TOP_ECO_ENV) flow/hoheria_tcc/eco_round.sh || { rm -f $@; exit 1; }

# final database, parasitics and GDS with the partition's GDS merged
$(TOP_STAMPS)/final.sha: FORCE $(TOP_RESULTS)/5_route.odb $(QUADRANT_RESULTS)/6_final.gds
	$(call update_stamp,$@,$(TOP_STAMPS)/eco.sha $(QUADRANT_RESULTS)/6_final.gds)

# The flow's merge defines the cells that the top shares with the
# partition twice. Sign-off reads that GDS as it is. Written again with
# one definition of each (gds.py merge), it also loses four duplicate
# boxes of the partition's own cell, which would then differ from the
# partition GDS that sign-off signs off and leaves out at the top. The
# hand-off writes both levels again together.
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds &: $(TOP_STAMPS)/final.sha
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: top-abstract top-synth top-floorplan top-place top-check top-floorplan-negative top-cts top-route \
        top-eco top-final

top-abstract: $(QUADRANT_VIEW_FILES)
top-synth: $(TOP_RESULTS)/1_2_yosys.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_3_fillcell.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

# ============================================================================
# Checks of the placed top
# ============================================================================

TOP_CHECK = env RULES_DIR=$(RULES_DIR) LEVEL=hoheria_tcc \
            PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
            openroad -no_init -exit -threads $(FLOW_THREADS)

top-check: $(TOP_RESULTS)/3_place.odb
	DATABASE=$(TOP_RESULTS)/3_place.odb $(TOP_CHECK) scripts/check_floorplan_top.tcl

# The floorplan's track check must find a port and a partition moved
# 0.16 um off the top's tracks.
top-floorplan-negative: $(TOP_RESULTS)/2_floorplan.odb
	DATABASE=$< $(TOP_CHECK) scripts/track_negative.tcl
