# =============================================================================
# hoheria_tcc.toml : sign-off configuration of the top level
# =============================================================================

include        = "signoff/hoheria_tcc.limits.toml"
design         = "designs/hoheria_tcc.json"
related_clocks = [["core_clk", "axi_clk"]]
patience       = 4

[files]
synth = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/1_2_yosys.v"
odb   = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/6_final.odb"
gds   = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tcc_quadrant"
lef  = "build/tcc_quadrant/views/tcc_quadrant.lef"
gds  = "build/tcc_quadrant/results/ihp-sg13g2/tcc_quadrant/base/6_final.gds"
lib  = { slow = "build/tcc_quadrant/views/tcc_quadrant_slow.lib", typical = "build/tcc_quadrant/views/tcc_quadrant_typ.lib", fast = "build/tcc_quadrant/views/tcc_quadrant_fast.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hoheria_tcc.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoheria_tcc.sdc"]

# -----------------------------------------------------------------------------
# Resets and scan
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "axi_rst_n"]
reason = "outside reset pins, synchronized for assertion and release by two stages in their own domain"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the top's chains are inserted by the flow after synthesis"
