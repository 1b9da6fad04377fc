# =============================================================================
# Makefile : tests, flow and sign-off of Hoheria-TCC
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
export TMPDIR := /tmp

LEVELS       := tcc_quadrant hoheria_tcc
SIGNOFF      ?= signoff
VERILATOR    ?= verilator

RTL_FILES    := $(shell python3 -c 'import json;print(" ".join(json.load(open("designs/hoheria_tcc.json"))["files"]))')
SRAM_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all test lint bench lanes power-window power-window-negative mutants coverage ci-flow signoff clean

all: test

include flow/flow.mk
include flow/top.mk
include tb/checks.mk
include flow/checks.mk
include flow/handoff.mk

# -----------------------------------------------------------------------------
# Functional tests
# -----------------------------------------------------------------------------

test: lint bench lanes power-window

lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -DFUNCTIONAL \
	  --top-module hoheria_tcc tb/lint.vlt tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(RTL_FILES)

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench; \
	done

lanes:
	scripts/lanes_check.sh

# The power window of both sign-off configurations is the workload run's
# traffic (specification, section 9.4); the negative case runs the workload
# with no crossing and must fail.
power-window:
	python3 scripts/power_window.py build/power_window --check

power-window-negative:
	if python3 scripts/power_window.py build/power_window +crossings=0; then \
	  echo "power-window-negative: a run with no crossing passed"; exit 1; fi
	@echo "power-window-negative: PASS (the run with no crossing failed)"

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants -j 4 --out build/signoff/$$level.mutants; \
	done

coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out build/signoff/$$level.coverage; \
	done

# -----------------------------------------------------------------------------
# Flow checks of a landing
# -----------------------------------------------------------------------------

ci-flow: ci-quadrant spare-check-placed spare-check-negative quadrant-early top-synth
	$(SIGNOFF) run signoff/hoheria_tcc.toml --early $(TOP_RESULTS)/1_2_yosys.v

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------

# Both levels are rebuilt to GDS first. The partition's sign-off runs beside
# the top's flow (two jobs), and the top's follows it, since the top's
# levels check reads the partition's report. Every check runs even after a
# failure; each level's exit status is kept, and the target fails if any
# sign-off run or project check did.
SIGNOFF_STATUS := build/signoff/status

# RECORD=1 writes each level's figures into runs/signoff.csv, against which
# later runs are held.
SIGNOFF_RECORD := $(if $(RECORD),--record)

signoff:
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/*
	$(MAKE) --no-print-directory -j2 signoff-hoheria_tcc
	status=0; \
	for level in $(LEVELS); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null)" = 0 || { echo "signoff: $$level did not pass"; status=1; }; \
	done; \
	for check in rule-report flat-timing level-figures scan-flush four-state spare-check; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

.PHONY: signoff-tcc_quadrant signoff-hoheria_tcc drc-extra

signoff-tcc_quadrant: quadrant-views
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(SIGNOFF) run signoff/tcc_quadrant.toml $(SIGNOFF_RECORD) --out build/signoff/tcc_quadrant || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/tcc_quadrant

signoff-hoheria_tcc: top-final signoff-tcc_quadrant
	status=0; $(SIGNOFF) run signoff/hoheria_tcc.toml $(SIGNOFF_RECORD) --out build/signoff/hoheria_tcc || status=$$?; \
	  echo $$status > $(SIGNOFF_STATUS)/hoheria_tcc

# The top's DRC with the kit's extra rules, on the GDS that the top's flow
# has already written. It builds nothing, so that it can start beside a
# running sign-off as soon as that GDS exists. Its configuration is
# written into build/ from the top's shared settings with the extra rules
# and a patience of DRC_PATIENCE: each part of the deck may run 180
# minutes times the patience on this die (a patience under 1 counts as 1),
# so set it to end the run before the session does. An including file
# cannot lower or raise the committed patience, hence the written file.
DRC_PATIENCE ?= 1
DRC_CONFIG   := build/signoff-config/hoheria_tcc_drc.toml

drc-extra:
	test -s $(TOP_RESULTS)/6_final.gds || { echo "drc-extra: $(TOP_RESULTS)/6_final.gds is missing"; exit 1; }
	echo "$(DRC_PATIENCE)" | grep -Eqx '[0-9]+(\.[0-9]+)?' || { echo "drc-extra: DRC_PATIENCE '$(DRC_PATIENCE)' is not a number"; exit 1; }
	@mkdir -p $(dir $(DRC_CONFIG))
	printf '%s\n' \
	  '# generated by make drc-extra (Makefile) from signoff/hoheria_tcc.base.toml' \
	  '# The top level DRC with the kit'"'"'s extra rules, alone.' \
	  'include  = "signoff/hoheria_tcc.base.toml"' \
	  'name     = "hoheria_tcc_drc"' \
	  'patience = $(DRC_PATIENCE)' \
	  '' \
	  '[decks]' \
	  'extra_rules = true' > $(DRC_CONFIG)
	$(SIGNOFF) validate $(DRC_CONFIG)
	$(SIGNOFF) run $(DRC_CONFIG) --only drc --out build/signoff/hoheria_tcc_drc

clean:
	rm -rf build/*
