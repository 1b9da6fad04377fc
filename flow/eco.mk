# ============================================================================
# eco.mk : patched sources of the metal-only change
# ============================================================================

# The Makefile no longer reads this file. It runs at commit 34171ac, on
# that commit's layout.
#
# Read after flow.mk. The change of specification section 9.6 is made on
# release 1.3's routed top. rtl/, model/ and tb/ stay as release 1.3 has
# them; the change's sources are copies with the patches of eco/ applied.

ECO_DIR      := $(PROJECT_DIR)/build/eco
ECO_SRC      := build/eco/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CONFIG   := signoff/hoheria_tcc_eco.toml
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco-sources eco-lint eco-bench

# ============================================================================
# Patched copies
# ============================================================================

# A patch that does not apply exactly (offset or fuzz included) stops here.
eco-sources:
	test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > $(ECO_DIR)/$$(basename $$patch).log 2>&1 \
	    || { cat $(ECO_DIR)/$$(basename $$patch).log; echo "eco-sources: $$patch does not apply"; exit 1; }; \
	  ! grep -E '^Hunk .* (offset|with fuzz)' $(ECO_DIR)/$$(basename $$patch).log || { echo "eco-sources: $$patch applies only with offset or fuzz"; exit 1; }; \
	done
	test -z "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')"
	@echo "eco-sources: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# ============================================================================
# Tests of the patched sources
# ============================================================================

eco-lint: eco-sources
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -DFUNCTIONAL \
	  --top-module hoheria_tcc $(ECO_SRC)/tb/lint.vlt $(ECO_SRC)/tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS) $(ECO_RTL)

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench --out build/signoff/hoheria_tcc_eco.bench
