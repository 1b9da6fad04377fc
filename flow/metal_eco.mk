# ============================================================================
# metal_eco.mk : the metal-only change of release 1.4 on release 1.3's top
# ============================================================================

# The Makefile no longer reads this file. It runs at commit 34171ac, on
# that commit's layout.
#
# Read after flow.mk, top.mk, handoff.mk and eco.mk. The change of
# specification section 9.6 is made by the scripts of flow/metal_eco/ on
# release 1.3's routed top, which make rebuilds first and holds to the
# release's hand-off GDS checksums (eco/release_1_3.sha256). Each stage
# keeps its result under build/eco/hoheria_tcc and is redone when the
# content of its inputs changes:
#
#   release  the rebuilt top's hand-off GDS against release 1.3's checksums
#   patch    taps and spares found and checked, connections made
#   route    the changed nets routed with every other net held
#   splice   their wires put into the patched top, every other wire compared
#   final    the flow's final report and GDS of the changed top
#   synth    the patched RTL synthesized as sign-off's reference netlist
#   timing   extraction and the ECO round's check, before and after

ECO_WORK         := $(PROJECT_DIR)/build/eco/hoheria_tcc
ECO_STAMPS       := $(ECO_WORK)/stamps
ECO_LOGS         := $(ECO_WORK)/logs
ECO_CHANGE       := $(ECO_WORK)/change
ECO_SCRIPTS      := $(PROJECT_DIR)/flow/metal_eco
ECO_THREADS      ?= $(FLOW_THREADS)
ECO_BASE_ODB     := $(TOP_RESULTS)/6_final.odb
ECO_RELEASE_SUMS := $(PROJECT_DIR)/eco/release_1_3.sha256
ECO_BASE_GDS     := $(ECO_WORK)/release_gds
ECO_ORFS_WORK    := $(ECO_WORK)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/hoheria_tcc/base
ECO_SYNTH_WORK   := $(ECO_WORK)/synth
ECO_LIBERTY      := $(firstword $(QUADRANT_VIEW_slow))
ECO_SESSION       = openroad -no_init -no_splash -exit -threads $(ECO_THREADS)
ECO_ENV           = ECO_INPUT=$(ECO_BASE_ODB) ECO_OUT=$(ECO_CHANGE) FLOW_LIB=$(PROJECT_DIR)/flow/lib TMPDIR=/tmp \
                    ECO_ROUTE_ITERATIONS=20 ECO_LIBERTY=$(ECO_LIBERTY)
ECO_ORFS          = $(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO_ORFS_WORK),$(TOP_ORFS))

# $(call eco_session,NAME,SCRIPT[,ENV]): the log keeps the output; a failed
# session prints its tail and stops the stage.
define eco_session
@mkdir -p $(ECO_LOGS); start=$$SECONDS; \
env $(ECO_ENV) $(3) $(ECO_SESSION) -log $(ECO_LOGS)/$(1).log $(2) > $(ECO_LOGS)/$(1).out 2>&1 \
  || { tail -n 20 $(ECO_LOGS)/$(1).out; echo "metal_eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
echo "metal_eco: $(1), $$((SECONDS - start)) s"
endef

.PHONY: eco-release eco-change eco-final eco-synth eco-timing eco-cone-negative eco-wire-negative

# ============================================================================
# Release 1.3 rebuilt
# ============================================================================

# The hand-off GDS of both levels are written from the rebuilt databases as
# make handoff writes them, and must carry release 1.3's checksums before
# anything is changed.
$(ECO_STAMPS)/release.ok: $(TOP_RESULTS)/6_final.gds $(QUADRANT_RESULTS)/6_final.gds $(ECO_RELEASE_SUMS)
	@test -s $(ECO_RELEASE_SUMS) || { echo "metal_eco: $(ECO_RELEASE_SUMS) is missing"; exit 1; }
	rm -rf $(ECO_BASE_GDS) $@
	mkdir -p $(ECO_BASE_GDS)/tcc_quadrant $(ECO_BASE_GDS)/hoheria_tcc $(ECO_STAMPS)
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds.py merge --partition tcc_quadrant --partition-gds $(QUADRANT_RESULTS)/6_final.gds \
	  --top hoheria_tcc --top-gds $(TOP_RESULTS)/6_final.gds --partition-out $(ECO_BASE_GDS)/tcc_quadrant/tcc_quadrant.gds \
	  --top-out $(ECO_BASE_GDS)/hoheria_tcc/hoheria_tcc.gds > $(ECO_BASE_GDS)/gds_merge.log 2>&1
	cd $(ECO_BASE_GDS) && sha256sum tcc_quadrant/tcc_quadrant.gds hoheria_tcc/hoheria_tcc.gds | tee checksums.txt
	cd $(ECO_BASE_GDS) && sha256sum --quiet -c $(ECO_RELEASE_SUMS) || \
	  { echo "metal_eco: STOP the rebuilt hand-off GDS differ from release 1.3's ($(ECO_RELEASE_SUMS))"; exit 1; }
	@echo "metal_eco: both levels' hand-off GDS carry release 1.3's checksums"
	touch $@

eco-release: $(ECO_STAMPS)/release.ok

# ============================================================================
# Change, route, splice
# ============================================================================

$(ECO_STAMPS)/patch.sha: FORCE $(ECO_STAMPS)/release.ok
	$(call update_stamp,$@,$(ECO_BASE_ODB) $(ECO_LIBERTY) $(ECO_SCRIPTS)/metal_eco.tcl $(ECO_SCRIPTS)/metal_eco_cones.tcl)

$(ECO_CHANGE)/patched.odb: $(ECO_STAMPS)/patch.sha
	rm -rf $(ECO_CHANGE)
	mkdir -p $(ECO_CHANGE)
	$(call eco_session,metal_eco,$(ECO_SCRIPTS)/metal_eco.tcl)
	grep -E '^metal_eco:' $(ECO_LOGS)/metal_eco.log | tail -n 8

$(ECO_STAMPS)/route.sha: FORCE $(ECO_CHANGE)/patched.odb
	$(call update_stamp,$@,$(ECO_STAMPS)/patch.sha $(ECO_SCRIPTS)/metal_eco_route.tcl $(ECO_SCRIPTS)/metal_eco_hold.tcl \
	  flow/lib/trunk.tcl flow/lib/rules.tcl)

$(ECO_CHANGE)/routed_wires.tcl: $(ECO_STAMPS)/route.sha
	rm -f $@ $(ECO_CHANGE)/scratch.odb
	$(call eco_session,metal_eco_route,$(ECO_SCRIPTS)/metal_eco_route.tcl)
	grep -E '^metal_eco_route:|Number of violations' $(ECO_LOGS)/metal_eco_route.log | tail -n 6
	@test "$$(grep -c . $(ECO_CHANGE)/route_drc.rpt || true)" = 0 || \
	  { rm -f $@; echo "metal_eco: the router left violations, see $(ECO_CHANGE)/route_drc.rpt"; exit 1; }

# The splice writes the changed top; every net outside the change, every
# special wire and every cell is then compared with release 1.3's top.
$(ECO_STAMPS)/splice.sha: FORCE $(ECO_CHANGE)/routed_wires.tcl
	$(call update_stamp,$@,$(ECO_STAMPS)/route.sha $(ECO_SCRIPTS)/metal_eco_splice.tcl $(ECO_SCRIPTS)/wire_dump.tcl \
	  $(ECO_SCRIPTS)/wire_compare.tcl)

$(ECO_CHANGE)/metal_eco.odb: $(ECO_STAMPS)/splice.sha
	rm -f $@
	$(call eco_session,metal_eco_splice,$(ECO_SCRIPTS)/metal_eco_splice.tcl)
	$(call eco_session,dump_before,$(ECO_SCRIPTS)/wire_dump.tcl,DUMP_DATABASE=$(ECO_BASE_ODB) DUMP_OUT=$(ECO_CHANGE)/before.dump)
	$(call eco_session,dump_after,$(ECO_SCRIPTS)/wire_dump.tcl,DUMP_DATABASE=$(ECO_CHANGE)/metal_eco.odb DUMP_OUT=$(ECO_CHANGE)/after.dump)
	tclsh $(ECO_SCRIPTS)/wire_compare.tcl $(ECO_CHANGE)/before.dump $(ECO_CHANGE)/after.dump $(ECO_CHANGE)/routed_nets.txt \
	  | tee $(ECO_LOGS)/wire_compare.log || { rm -f $@; exit 1; }

eco-change: $(ECO_CHANGE)/metal_eco.odb

# ============================================================================
# Final database and GDS
# ============================================================================

# The flow's own final steps of the top, in a folder of their own: the
# final report writes 6_final.odb, its DEF, netlist and SPEF from the
# changed top, and the GDS step streams it with the partition's GDS.
$(ECO_STAMPS)/final.sha: FORCE $(ECO_CHANGE)/metal_eco.odb
	$(call update_stamp,$@,$(ECO_STAMPS)/splice.sha $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc \
	  $(QUADRANT_RESULTS)/6_final.gds $(TOP_SETTINGS))

$(ECO_WORK)/6_final.odb $(ECO_WORK)/6_final.gds &: $(ECO_STAMPS)/final.sha
	rm -rf $(ECO_ORFS_WORK) $(ECO_WORK)/6_final.*
	mkdir -p $(ECO_ORFS_RESULTS)
	cp $(ECO_CHANGE)/metal_eco.odb $(ECO_ORFS_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_ORFS_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/final.log 2>&1 || { tail -n 20 $(ECO_LOGS)/final.log; exit 1; }
	for file in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.sdc; do \
	  cp $(ECO_ORFS_RESULTS)/$$file $(ECO_WORK)/$$file; \
	done

eco-final: $(ECO_WORK)/6_final.odb $(ECO_WORK)/6_final.gds

# ============================================================================
# Reference netlist
# ============================================================================

# The patched RTL through the top's own synthesis step, the partition a
# black box, for sign-off's equivalence and RTL checks.
ECO_SYNTH_RTL = $(shell python3 -c 'import json;print(" ".join(json.load(open("designs/hoheria_tcc_eco.json"))["files"]))')

$(ECO_STAMPS)/synth.sha: FORCE
	$(MAKE) --no-print-directory eco-sources > /dev/null
	$(call update_stamp,$@,$(ECO_SYNTH_RTL) constraints/hoheria_tcc.sdc <(sed -n '1,/^# Floorplan/p' flow/hoheria_tcc/config.mk) \
	  flow/hoheria_tcc/synth.tcl)

$(ECO_WORK)/1_2_yosys.v: $(ECO_STAMPS)/synth.sha
	rm -rf $(ECO_SYNTH_WORK)
	$(subst WORK_HOME=$(TOP_WORK),WORK_HOME=$(ECO_SYNTH_WORK),$(TOP_ORFS)) TOP_STAGE=synth \
	  VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(ECO_SYNTH_RTL))" do-yosys-canonicalize do-yosys \
	  > $(ECO_LOGS)/synth.log 2>&1 || { tail -n 20 $(ECO_LOGS)/synth.log; exit 1; }
	cp $(ECO_SYNTH_WORK)/results/ihp-sg13g2/hoheria_tcc/base/1_2_yosys.v $@

eco-synth: $(ECO_WORK)/1_2_yosys.v

# ============================================================================
# Timing before and after
# ============================================================================

# Extraction and the ECO round's check (no mend) on release 1.3's top and
# on the change, the changed registers' slack, and the coupling of each
# clock trunk net before and after.
ECO_TIMING = $(ECO_WORK)/timing
ECO_TIMING_ENV = TIMING_WORK=$(ECO_TIMING) TIMING_THREADS=$(ECO_THREADS) \
  TIMING_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  TIMING_LIBS_slow="$(firstword $(QUADRANT_VIEW_slow)) $(QUADRANT_VIEWS)/tcc_quadrant_slow.lib" \
  TIMING_LIBS_fast="$(firstword $(QUADRANT_VIEW_fast)) $(QUADRANT_VIEWS)/tcc_quadrant_fast.lib" \
  TIMING_SDC=$(PROJECT_DIR)/constraints/hoheria_tcc.sdc TIMING_CHECK=$(PROJECT_DIR)/flow/hoheria_tcc/eco_check.tcl \
  TIMING_SCRIPTS=$(ECO_SCRIPTS)

eco-timing: $(ECO_CHANGE)/metal_eco.odb
	rm -rf $(ECO_TIMING)
	@status=0; \
	env $(ECO_TIMING_ENV) $(ECO_SCRIPTS)/timing.sh $(ECO_BASE_ODB) release || status=1; \
	env $(ECO_TIMING_ENV) $(ECO_SCRIPTS)/timing.sh $(ECO_CHANGE)/metal_eco.odb change || status=1; \
	python3 $(ECO_SCRIPTS)/trunk_coupling.py --nets $(ECO_CHANGE)/clock_trunks.txt \
	  --before $(ECO_TIMING)/release_slow.spef --after $(ECO_TIMING)/change_slow.spef > $(ECO_TIMING)/trunk_coupling.txt || status=1; \
	cat $(ECO_TIMING)/trunk_coupling.txt; \
	exit $$status

# ============================================================================
# Negative runs
# ============================================================================

# The change must stop when one tap's cone is not the function it
# expects, and the comparison must fail on a copy with one unchanged wire
# moved by a pitch.
eco-cone-negative: $(ECO_STAMPS)/release.ok
	rm -rf $(ECO_WORK)/negative/cone
	mkdir -p $(ECO_WORK)/negative/cone
	$(call eco_session,cone_negative,$(ECO_SCRIPTS)/cone_negative.tcl,NEGATIVE_INPUT=$(ECO_BASE_ODB) \
	  NEGATIVE_OUT=$(ECO_WORK)/negative/cone/input.odb)
	! env $(ECO_ENV) ECO_INPUT=$(ECO_WORK)/negative/cone/input.odb ECO_OUT=$(ECO_WORK)/negative/cone \
	  $(ECO_SESSION) -log $(ECO_LOGS)/cone_negative_change.log $(ECO_SCRIPTS)/metal_eco.tcl > /dev/null 2>&1
	grep -E 'metal_eco: FAIL (the cone of|no net in the cone of) ' $(ECO_LOGS)/cone_negative_change.log
	@echo "eco-cone-negative: the change stopped on the broken cone"

ECO_NEGATIVE_NET ?= $(shell sed -n 1p $(ECO_CHANGE)/clock_trunks.txt 2>/dev/null)

eco-wire-negative: $(ECO_CHANGE)/metal_eco.odb
	rm -rf $(ECO_WORK)/negative/wire
	mkdir -p $(ECO_WORK)/negative/wire
	test -n "$(ECO_NEGATIVE_NET)" || { echo "eco-wire-negative: no clock trunk net named in $(ECO_CHANGE)/clock_trunks.txt"; exit 1; }
	$(call eco_session,wire_negative,$(ECO_SCRIPTS)/wire_negative.tcl,NEGATIVE_INPUT=$(ECO_CHANGE)/metal_eco.odb \
	  NEGATIVE_OUT=$(ECO_WORK)/negative/wire/moved.odb NEGATIVE_NET='$(ECO_NEGATIVE_NET)')
	$(call eco_session,dump_negative,$(ECO_SCRIPTS)/wire_dump.tcl,DUMP_DATABASE=$(ECO_WORK)/negative/wire/moved.odb \
	  DUMP_OUT=$(ECO_WORK)/negative/wire/moved.dump)
	! tclsh $(ECO_SCRIPTS)/wire_compare.tcl $(ECO_CHANGE)/before.dump $(ECO_WORK)/negative/wire/moved.dump \
	  $(ECO_CHANGE)/routed_nets.txt > $(ECO_LOGS)/wire_compare_negative.log
	grep -E '^wire_compare: .* differs' $(ECO_LOGS)/wire_compare_negative.log
	grep -x 'wire_compare: FAIL' $(ECO_LOGS)/wire_compare_negative.log
	@echo "eco-wire-negative: the comparison failed on the moved wire"

# ============================================================================
# Sign-off and project checks of the change
# ============================================================================

# Sign-off of the change's configuration. Its levels check reads the
# partition's run under build/signoff, which make signoff writes first.
ECO_SIGNOFF_DIR := $(PROJECT_DIR)/build/eco/signoff
ECO_CHECKS      := $(PROJECT_DIR)/build/eco/checks

.PHONY: eco-signoff eco-checks
eco-signoff: eco-final eco-synth
	@mkdir -p $(SIGNOFF_STATUS) $(ECO_SIGNOFF_DIR)
	ln -sfn $(PROJECT_DIR)/build/signoff/tcc_quadrant $(ECO_SIGNOFF_DIR)/tcc_quadrant
	status=0; $(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_DIR)/hoheria_tcc || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/hoheria_tcc_eco; exit $$status

# The project's checks of a routed top, on the change's database: rule
# report, flat timing and level figures with sign-off's parasitics of the
# change, scan flush of its netlist with the partition's, four-state reset
# of the patched RTL, the spare check with the taken spares, and the
# stricter antenna deck on its merged GDS. Every check runs; the target
# fails if any did.
ECO_FLAT = FLAT_DIR=$(ECO_CHECKS)/flat FLAT_TOP_DATABASE=$(ECO_WORK)/6_final.odb FLAT_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

eco-checks:
	@mkdir -p $(ECO_CHECKS)/spares
	@status=0; \
	LEVEL=hoheria_tcc DATABASE=$(ECO_WORK)/6_final.odb REPORT=$(ECO_CHECKS)/rule_report.txt \
	  $(RULE_REPORT) scripts/rule_report.tcl > $(ECO_CHECKS)/rule_report.log 2>&1 || status=1; \
	tail -n 3 $(ECO_CHECKS)/rule_report.log; \
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT) || status=1; \
	$(MAKE) --no-print-directory level-figures $(ECO_FLAT) || status=1; \
	CHECK_DIR=$(ECO_CHECKS) scripts/scan_flush.sh hoheria_tcc $(ECO_WORK)/6_final.v $(QUADRANT_RESULTS)/6_final.v || status=1; \
	CHECK_DIR=$(ECO_CHECKS) FOUR_STATE_DESIGN=designs/hoheria_tcc_eco.json scripts/four_state.sh || status=1; \
	cmp -s <(grep -v '^#' eco/taken_spares.txt | awk '{print $$1}') <(grep -v '^#' $(ECO_CHANGE)/taken_spares.txt | awk '{print $$1}') || \
	  { echo "eco-checks: the spares in eco/taken_spares.txt are not those of $(ECO_CHANGE)/taken_spares.txt"; status=1; }; \
	LEVEL=hoheria_tcc STAGE=routed DATABASE=$(ECO_WORK)/6_final.odb TAKEN=$(PROJECT_DIR)/eco/taken_spares.txt \
	  REPORT=$(ECO_CHECKS)/spares/hoheria_tcc_routed.txt $(SPARE_CHECK) > $(ECO_CHECKS)/spares/hoheria_tcc_routed.log 2>&1 || status=1; \
	grep -E '^spare_check:|^FAIL|^Used groups|^Largest' $(ECO_CHECKS)/spares/hoheria_tcc_routed.log || status=1; \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_WORK)/6_final.gds ANTENNA_DIR=$(ECO_CHECKS)/antenna || status=1; \
	exit $$status

# ============================================================================
# Mask report
# ============================================================================

# The change's hand-off GDS against release 1.3's, both levels: only the
# metal and via layers from Metal1 up may differ. The negative run moves
# one logic cell of release 1.3's top GDS by 0.48 um and must fail.
ECO_HANDOFF_DIR := $(PROJECT_DIR)/build/eco/handoff
ECO_MASKS       := $(ECO_CHECKS)/masks

.PHONY: eco-masks eco-masks-negative
eco-masks:
	@mkdir -p $(ECO_MASKS)
	@status=0; \
	for level in tcc_quadrant hoheria_tcc; do \
	  $(HANDOFF_PYTHON) $(ECO_SCRIPTS)/mask_report.py $(ECO_BASE_GDS)/$$level/$$level.gds $(ECO_HANDOFF_DIR)/$$level/$$level.gds \
	    --report $(ECO_MASKS)/$$level.txt > $(ECO_MASKS)/$$level.log 2>&1 || status=1; \
	  grep -E '^mask_report:|^layers altered|^FAIL' $(ECO_MASKS)/$$level.log || { echo "eco-masks: $$level did not run"; status=1; }; \
	done; \
	exit $$status

eco-masks-negative: $(ECO_STAMPS)/release.ok
	@mkdir -p $(ECO_MASKS)/negative
	$(HANDOFF_PYTHON) $(ECO_SCRIPTS)/mask_negative.py $(ECO_BASE_GDS)/hoheria_tcc/hoheria_tcc.gds \
	  $(ECO_MASKS)/negative/moved.gds hoheria_tcc
	! $(HANDOFF_PYTHON) $(ECO_SCRIPTS)/mask_report.py $(ECO_BASE_GDS)/hoheria_tcc/hoheria_tcc.gds $(ECO_MASKS)/negative/moved.gds \
	  --report $(ECO_MASKS)/negative/moved.txt > $(ECO_MASKS)/negative/moved.log 2>&1
	grep -E '^FAIL cell hoheria_tcc: 1 instances lost and 1 gained' $(ECO_MASKS)/negative/moved.log
	@echo "eco-masks-negative: the GDS with one moved cell was refused"

# ============================================================================
# Hand-off of the change and the whole sequence
# ============================================================================

# The hand-off views and their check, as make handoff writes them, from
# the change's top (and the partition's unchanged database) into
# build/eco/handoff.
.PHONY: eco-handoff eco-all
eco-handoff:
	$(MAKE) --no-print-directory handoff-views handoff-check TOP_RESULTS=$(ECO_WORK) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_RULE_REPORT_hoheria_tcc=$(ECO_CHECKS)/rule_report.txt HANDOFF_RUN="$(HANDOFF_RUN)"

# After release 1.3's sign-off (make signoff): the change, its sign-off,
# the project's checks, its hand-off and the mask report. Each step runs
# after a failure of the one before where its inputs exist; the target
# fails if any did.
eco-all:
	@status=0; \
	$(MAKE) --no-print-directory eco-final eco-synth || { echo "eco-all: the change was not made"; exit 1; }; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-timing || status=1; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status

# The release check must refuse a rebuilt GDS whose checksum is not the
# release's: here the release's list with one digit of the top's checksum
# changed, against the GDS written by eco-release.
.PHONY: eco-release-negative
eco-release-negative: $(ECO_STAMPS)/release.ok
	@mkdir -p $(ECO_WORK)/negative
	awk '/hoheria_tcc\.gds/ { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	  $(ECO_RELEASE_SUMS) > $(ECO_WORK)/negative/release.sha256
	! cmp -s $(ECO_RELEASE_SUMS) $(ECO_WORK)/negative/release.sha256
	! (cd $(ECO_BASE_GDS) && sha256sum --quiet -c $(ECO_WORK)/negative/release.sha256) > $(ECO_WORK)/negative/release.log 2>&1
	grep -q 'hoheria_tcc/hoheria_tcc.gds: FAILED' $(ECO_WORK)/negative/release.log
	@echo "eco-release-negative: a checksum one digit off was refused"
