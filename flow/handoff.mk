# ============================================================================
# handoff.mk : hand-off views of both levels and their check
# ============================================================================

# Read after flow.mk, top.mk and checks.mk. Only the target handoff builds
# the flow. handoff-views and handoff-check read what is there, and a
# missing input fails them.

HANDOFF_DIR     ?= $(PROJECT_DIR)/build/handoff
HANDOFF_RUN     ?= unrecorded
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_TIMING   = $(HANDOFF_DIR)/check
HANDOFF_SCRIPTS := $(PROJECT_DIR)/flow/handoff
HANDOFF_LEVELS  := tcc_quadrant hoheria_tcc
HANDOFF_CORNERS := slow typ fast

HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# ============================================================================
# Inputs
# ============================================================================

HANDOFF_RESULTS_tcc_quadrant      = $(QUADRANT_RESULTS)
HANDOFF_RESULTS_hoheria_tcc       = $(TOP_RESULTS)
HANDOFF_RULE_REPORT_tcc_quadrant ?= $(PROJECT_DIR)/build/tcc_quadrant/rule_report.txt
HANDOFF_RULE_REPORT_hoheria_tcc  ?= $(PROJECT_DIR)/build/hoheria_tcc/rule_report.txt

HANDOFF_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_TECH_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_CELL_LEF  ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HANDOFF_SRAM_LEF  ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
HANDOFF_KIT_GDS   ?= $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
                     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# The top is timed with the partition's hand-off Liberty of the same corner.
HANDOFF_LIBS_tcc_quadrant_slow = $(QUADRANT_VIEW_slow)
HANDOFF_LIBS_tcc_quadrant_typ  = $(QUADRANT_VIEW_typ)
HANDOFF_LIBS_tcc_quadrant_fast = $(QUADRANT_VIEW_fast)
HANDOFF_LIBS_hoheria_tcc_slow  = $(firstword $(QUADRANT_VIEW_slow)) $(HANDOFF_DIR)/tcc_quadrant/tcc_quadrant_slow.lib
HANDOFF_LIBS_hoheria_tcc_typ   = $(firstword $(QUADRANT_VIEW_typ)) $(HANDOFF_DIR)/tcc_quadrant/tcc_quadrant_typ.lib
HANDOFF_LIBS_hoheria_tcc_fast  = $(firstword $(QUADRANT_VIEW_fast)) $(HANDOFF_DIR)/tcc_quadrant/tcc_quadrant_fast.lib

HANDOFF_PARTITION_hoheria_tcc = PARTITION=tcc_quadrant PARTITION_LEF=$(HANDOFF_DIR)/tcc_quadrant/tcc_quadrant.lef \
                                TECH_LEF=$(HANDOFF_TECH_LEF)

HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_RESULTS_$(level))/6_final.odb \
                   $(HANDOFF_RESULTS_$(level))/6_final.gds $(HANDOFF_RULE_REPORT_$(level))) \
                 $(sort $(QUADRANT_VIEW_slow) $(QUADRANT_VIEW_typ) $(QUADRANT_VIEW_fast)) \
                 $(HANDOFF_RCX_RULES) $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEF) $(HANDOFF_SRAM_LEF) $(HANDOFF_KIT_GDS) \
                 $(PROJECT_DIR)/constraints/tcc_quadrant.sdc $(PROJECT_DIR)/constraints/hoheria_tcc.sdc

# ============================================================================
# Sessions
# ============================================================================

# $(call handoff_run,LABEL,LOG,COMMAND): the log keeps the output, and the
# run time is printed.
define handoff_run
@start=$$SECONDS; \
$(3) > $(2) 2>&1 || { tail -n 20 $(2); echo "handoff: $(1) failed, see $(2)"; exit 1; }; \
echo "handoff: $(1), $$((SECONDS - start)) s"
endef

# $(call handoff_views,LEVEL,CORNER)
handoff_views = $(call handoff_run,$(1) views at $(2),$(HANDOFF_WORK)/$(1)/views_$(2).log,env LEVEL=$(1) CORNER=$(2) \
  DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb LIBS="$(HANDOFF_LIBS_$(1)_$(2))" SDC=$(PROJECT_DIR)/constraints/$(1).sdc \
  RULES=$(HANDOFF_RCX_RULES) RULES_DIR=$(RULES_DIR) OUT=$(HANDOFF_DIR)/$(1) WORK=$(HANDOFF_WORK)/$(1) \
  $(HANDOFF_PARTITION_$(1)) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/views.tcl)

# $(call handoff_sdc,LEVEL,MODE,CORNER)
handoff_sdc = $(call handoff_run,$(1) $(2) constraints at $(3),$(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log,env LEVEL=$(1) \
  SIGNOFF_MODE=$(2) CORNER=$(3) DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb LIBS="$(HANDOFF_LIBS_$(1)_$(3))" \
  SDC=$(PROJECT_DIR)/constraints/$(1).sdc SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
  WORK=$(HANDOFF_WORK)/$(1) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/sdc.tcl)

# $(call handoff_antenna,LEVEL,LIBRARY LEFS)
handoff_antenna = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/antenna.py --abstract $(HANDOFF_WORK)/$(1)/$(1)_abstract.lef \
  --ports $(HANDOFF_WORK)/$(1)/$(1)_ports.txt --library $(2) --out $(HANDOFF_WORK)/$(1)/$(1)_antenna.lef \
  --table $(HANDOFF_WORK)/$(1)/antenna.txt

# $(call handoff_channels,LEVEL): the abstract obstructs every layer that
# the level uses over its whole outline, so the reserved tracks are cut
# out of it for the router above.
handoff_channels = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/obstructions.py --lef $(HANDOFF_WORK)/$(1)/$(1)_antenna.lef \
  --channels $(HANDOFF_WORK)/$(1)/$(1)_channels.txt --out $(HANDOFF_DIR)/$(1)/$(1).lef

# $(call handoff_timing,LEVEL,CORNER)
handoff_timing = $(call handoff_run,$(1) own timing at $(2),$(HANDOFF_TIMING)/timing_$(1)_$(2).log,env LEVEL=$(1) \
  CORNER=$(2) DATABASE=$(HANDOFF_RESULTS_$(1))/6_final.odb LIBS="$(HANDOFF_LIBS_$(1)_$(2))" \
  SDC=$(PROJECT_DIR)/constraints/$(1).sdc SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
  OUT=$(HANDOFF_TIMING)/timing_$(1)_$(2).tsv $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing.tcl)

# $(call handoff_gds_check,FOLDER)
handoff_gds_check = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds.py check --partition tcc_quadrant \
  --partition-gds $(1)/tcc_quadrant/tcc_quadrant.gds --top hoheria_tcc --top-gds $(1)/hoheria_tcc/hoheria_tcc.gds \
  --macros $(HANDOFF_WORK)/hoheria_tcc/hoheria_tcc_macros.txt --kit $(HANDOFF_KIT_GDS)

# $(call handoff_rule_report,LEVEL): the copy must be the report of this
# level's database, written after it.
define handoff_rule_report
@grep -qx 'Rule report of $(1)' $(HANDOFF_RULE_REPORT_$(1)) && \
  grep -qx 'database $(HANDOFF_RESULTS_$(1))/6_final.odb' $(HANDOFF_RULE_REPORT_$(1)) && \
  grep -qx 'rules    $(RULES_DIR)/rules.tcl' $(HANDOFF_RULE_REPORT_$(1)) || \
  { echo "handoff: $(HANDOFF_RULE_REPORT_$(1)) is not the report of $(HANDOFF_RESULTS_$(1))/6_final.odb with $(RULES_DIR)/rules.tcl"; exit 1; }
@test $(HANDOFF_RULE_REPORT_$(1)) -nt $(HANDOFF_RESULTS_$(1))/6_final.odb || \
  { echo "handoff: $(HANDOFF_RULE_REPORT_$(1)) is older than its database"; exit 1; }
cp $(HANDOFF_RULE_REPORT_$(1)) $(HANDOFF_DIR)/$(1)/$(1)_rule_report.txt
endef

.PHONY: handoff handoff-views handoff-check handoff-negative

# ============================================================================
# Hand-off
# ============================================================================

# rule-report ends with a failure while the rule report lists exceptions,
# which stand in signoff/pending. Its copy is held to the database in
# handoff-views, so a report that was not written fails there.
handoff: top-final quadrant-final quadrant-views $(RULES_DIR)/rules.tcl
	$(MAKE) --no-print-directory rule-report || echo "handoff: rule-report did not pass, its reports are checked below"
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

# ============================================================================
# Views
# ============================================================================

handoff-views:
	@for path in $(HANDOFF_INPUTS) $(RULES_DIR)/rules.tcl; do \
	  test -s $$path || { echo "handoff: $$path is missing or empty (make handoff builds it)"; exit 1; }; \
	done
	rm -rf $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)) $(HANDOFF_WORK) $(HANDOFF_TIMING) \
	  $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level) $(HANDOFF_WORK)/$(level))

# The flow's merge defines the cells shared with the partition twice in the
# top's GDS, so gds.py writes both layouts with one definition of each.
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds.py merge --partition tcc_quadrant --partition-gds $(QUADRANT_RESULTS)/6_final.gds \
	  --top hoheria_tcc --top-gds $(TOP_RESULTS)/6_final.gds --partition-out $(HANDOFF_DIR)/tcc_quadrant/tcc_quadrant.gds \
	  --top-out $(HANDOFF_DIR)/hoheria_tcc/hoheria_tcc.gds 2>&1 | tee $(HANDOFF_WORK)/gds_merge.log

# rule reports
	$(call handoff_rule_report,tcc_quadrant)
	$(call handoff_rule_report,hoheria_tcc)

# partition
	$(call handoff_views,tcc_quadrant,slow)
	$(call handoff_views,tcc_quadrant,typ)
	$(call handoff_views,tcc_quadrant,fast)
	$(call handoff_antenna,tcc_quadrant,$(HANDOFF_CELL_LEF) $(HANDOFF_SRAM_LEF))
	$(call handoff_channels,tcc_quadrant)

# top, with the partition's views
	$(call handoff_views,hoheria_tcc,slow)
	$(call handoff_views,hoheria_tcc,typ)
	$(call handoff_views,hoheria_tcc,fast)
	$(call handoff_antenna,hoheria_tcc,$(HANDOFF_CELL_LEF) $(HANDOFF_DIR)/tcc_quadrant/tcc_quadrant.lef)
	$(call handoff_channels,hoheria_tcc)

# stand-alone constraints
	$(call handoff_sdc,tcc_quadrant,func,slow)
	$(call handoff_sdc,tcc_quadrant,func,typ)
	$(call handoff_sdc,tcc_quadrant,func,fast)
	$(call handoff_sdc,tcc_quadrant,shift,slow)
	$(call handoff_sdc,tcc_quadrant,shift,typ)
	$(call handoff_sdc,tcc_quadrant,shift,fast)
	$(call handoff_sdc,hoheria_tcc,func,slow)
	$(call handoff_sdc,hoheria_tcc,func,typ)
	$(call handoff_sdc,hoheria_tcc,func,fast)
	$(call handoff_sdc,hoheria_tcc,shift,slow)
	$(call handoff_sdc,hoheria_tcc,shift,typ)
	$(call handoff_sdc,hoheria_tcc,shift,fast)

# merged layout of the top
	$(call handoff_gds_check,$(HANDOFF_DIR))

	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/manifest.py --dir $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
	  --project $(PROJECT_DIR) --run "$(HANDOFF_RUN)" \
	  $(foreach level,$(HANDOFF_LEVELS),--source $(level) database $(HANDOFF_RESULTS_$(level))/6_final.odb \
	    --source $(level) gds $(HANDOFF_RESULTS_$(level))/6_final.gds \
	    --source $(level) rule_report $(HANDOFF_RULE_REPORT_$(level)) --source $(level) rules $(RULES_DIR)/rules.tcl)

# ============================================================================
# Check
# ============================================================================

# Each level is timed at each corner from its database and hand-off SPEF,
# and check.py holds the views to that timing, to each other and to the
# committed pin order, and the LEF obstructions to the reserved tracks.
# Both scripts run, and the target fails if either found a fault.
handoff-check:
	@test -s $(HANDOFF_DIR)/manifest.txt || { echo "handoff: $(HANDOFF_DIR) holds no hand-off, run make handoff-views"; exit 1; }
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	$(call handoff_timing,tcc_quadrant,slow)
	$(call handoff_timing,tcc_quadrant,typ)
	$(call handoff_timing,tcc_quadrant,fast)
	$(call handoff_timing,hoheria_tcc,slow)
	$(call handoff_timing,hoheria_tcc,typ)
	$(call handoff_timing,hoheria_tcc,fast)
	@status=0; \
	$(call handoff_gds_check,$(HANDOFF_DIR)) 2>&1 | tee $(HANDOFF_TIMING)/gds.txt || status=1; \
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check.py --dir $(HANDOFF_DIR) --timing $(HANDOFF_TIMING) \
	  --project $(PROJECT_DIR) --levels $(HANDOFF_LEVELS) --rules $(RULES_DIR)/rules.tcl --work $(HANDOFF_WORK) \
	  2>&1 | tee $(HANDOFF_TIMING)/check.txt || status=1; \
	exit $$status

# ============================================================================
# Negative run
# ============================================================================

# Each broken copy must fail the check with its own message: a LEF without
# one pin, an empty SPEF, a Liberty table scaled by 1.05, two pins in each
# other's place, constraints that source a file, a top LEF with one
# reserved channel obstructed again, a top GDS with the shapes of one cell
# doubled and a partition GDS that defines one cell twice. The copies are
# checked against the timing tables of the last handoff-check. handoff-views
# must also refuse a partition database that does not exist.
HANDOFF_NEGATIVE_DIR ?= $(PROJECT_DIR)/build/handoff_negative

# $(call handoff_refused,CASE,MESSAGE)
define handoff_refused
! $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/check.py --dir $(HANDOFF_NEGATIVE_DIR)/$(1) --timing $(HANDOFF_TIMING) \
  --project $(PROJECT_DIR) --levels $(HANDOFF_LEVELS) --rules $(RULES_DIR)/rules.tcl --work $(HANDOFF_WORK) \
  > $(HANDOFF_NEGATIVE_DIR)/$(1).log 2>&1
grep -E '$(2)' $(HANDOFF_NEGATIVE_DIR)/$(1).log
endef

# $(call handoff_gds_refused,CASE,MESSAGE)
define handoff_gds_refused
! $(call handoff_gds_check,$(HANDOFF_NEGATIVE_DIR)/$(1)) > $(HANDOFF_NEGATIVE_DIR)/$(1).log 2>&1
grep -E '$(2)' $(HANDOFF_NEGATIVE_DIR)/$(1).log
endef

handoff-negative:
	@for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_TIMING)/timing_$${level}_$${corner}.tsv || \
	    { echo "handoff negative: $(HANDOFF_TIMING) holds no timing of $$level at $$corner, run make handoff-check"; exit 1; }; \
	done; done
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/negative.py --source $(HANDOFF_DIR) --out $(HANDOFF_NEGATIVE_DIR) \
	  --levels $(HANDOFF_LEVELS)
	$(call handoff_refused,lef_pin,port cell_marker of tcc_quadrant.v is not a pin of tcc_quadrant.lef)
	$(call handoff_refused,empty_view,hoheria_tcc/hoheria_tcc_typ.spef is empty)
	$(call handoff_refused,liberty_arc,tcc_quadrant_slow.lib: clock_to_output cell_sum_e\[3\] rise .* apart)
	$(call handoff_refused,pin_order,pin order of tcc_quadrant. edge S. differs)
	$(call handoff_refused,sdc_source,hoheria_tcc_func_slow.sdc sources a file)
	$(call handoff_refused,reserved_channel,hoheria_tcc.lef: OBS on TopMetal1 at .* covers the reserved channel at x = )
	$(call handoff_gds_refused,gds_doubled,hoheria_tcc.gds: cell sg13g2_inv_1 holds [0-9]+ shapes or instances more than once)
	$(call handoff_gds_refused,gds_redefined,tcc_quadrant.gds defines cell sg13g2_inv_1 2 times)
	! $(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(HANDOFF_NEGATIVE_DIR)/absent \
	  QUADRANT_RESULTS=$(HANDOFF_NEGATIVE_DIR)/absent > $(HANDOFF_NEGATIVE_DIR)/absent.log 2>&1
	grep 'absent/6_final.odb is missing' $(HANDOFF_NEGATIVE_DIR)/absent.log
	@echo "handoff negative: every broken hand-off was refused"
