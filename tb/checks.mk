# ============================================================================
# checks.mk : scan flush and four-state reset checks
# ============================================================================

# Read after flow.mk and top.mk, whose result folders it uses.

CHECKS_DIR            := $(PROJECT_DIR)/build/checks
SCAN_QUADRANT_NETLIST ?= $(QUADRANT_RESULTS)/6_final.v
SCAN_TOP_NETLIST      ?= $(TOP_RESULTS)/6_final.v

# register whose reset the four-state negative run removes
XPROP_DROP_REGISTER   ?= u_axil_slave.s_axi_bvalid

.PHONY: checks scan-flush scan-flush-negative four-state four-state-negative

checks: scan-flush scan-flush-negative four-state four-state-negative

# ============================================================================
# Scan flush
# ============================================================================

# Both levels run even when the first fails, so one call reports both.
scan-flush:
	@status=0; \
	CHECK_DIR=$(CHECKS_DIR) scripts/scan_flush.sh tcc_quadrant $(SCAN_QUADRANT_NETLIST) || status=1; \
	CHECK_DIR=$(CHECKS_DIR) scripts/scan_flush.sh hoheria_tcc $(SCAN_TOP_NETLIST) $(SCAN_QUADRANT_NETLIST) || status=1; \
	exit $$status

# The flush must fail on a partition copy with one inverted link and on one
# with a skipped flip-flop. Only a check failure (exit 1) counts.
scan-flush-negative:
	@mkdir -p $(CHECKS_DIR)/negative
	@status=0; \
	for mode in invert skip; do \
	  copy=$(CHECKS_DIR)/negative/tcc_quadrant_$$mode.v; \
	  python3 tb/scan/break_chain.py $$mode $(SCAN_QUADRANT_NETLIST) $$copy || exit 2; \
	  result=0; \
	  CHECK_DIR=$(CHECKS_DIR)/negative/$$mode scripts/scan_flush.sh tcc_quadrant $$copy || result=$$?; \
	  if [ $$result -eq 1 ]; then \
	    echo "scan-flush-negative: $$mode copy fails as required"; \
	  else \
	    echo "scan-flush-negative: FAIL: flush of the $$mode copy exited with $$result, 1 required"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Four-state reset simulation
# ============================================================================

four-state:
	CHECK_DIR=$(CHECKS_DIR) scripts/four_state.sh

four-state-negative:
	@result=0; \
	CHECK_DIR=$(CHECKS_DIR)/negative scripts/four_state.sh --drop-reset $(XPROP_DROP_REGISTER) || result=$$?; \
	if [ $$result -eq 1 ]; then \
	  echo "four-state-negative: copy without the reset of $(XPROP_DROP_REGISTER) fails as required"; \
	else \
	  echo "four-state-negative: FAIL: run on the broken copy exited with $$result, 1 required"; \
	  exit 1; \
	fi
