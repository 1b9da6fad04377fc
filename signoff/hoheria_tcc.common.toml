# =============================================================================
# hoheria_tcc.common.toml : settings of every top level configuration
# =============================================================================

include        = "signoff/hoheria_tcc.limits.toml"
related_clocks = [["core_clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "tcc_quadrant"
lef  = "build/tcc_quadrant/views/tcc_quadrant_antenna.lef"
gds  = "build/tcc_quadrant/results/ihp-sg13g2/tcc_quadrant/base/6_final.gds"
lib  = { slow = "build/tcc_quadrant/views/tcc_quadrant_slow.lib", typical = "build/tcc_quadrant/views/tcc_quadrant_typ.lib", fast = "build/tcc_quadrant/views/tcc_quadrant_fast.lib" }

# -----------------------------------------------------------------------------
# Power: the workload run's traffic (specification, section "Power")
# -----------------------------------------------------------------------------

# From the first crossing's valid at the south ports to the fall of the last
# frame's valid at the north ports of the workload run (seed 1, 300
# crossings), as scripts/power_window.py finds them in that run; the
# window is fixed from here on.
[power]
from_ns = 36638.118
to_ns   = 44394.058

# Power in data taking (specification, section 9.4): the whole block on the
# window, partitions counted, at least 10% below release 1.1's 325.158 mW
# on the same window (run p01).
[[goal]]
figure = "power_mw"
max    = 292.64

# The goal above holds only with the four partitions counted, which the
# levels check does from the partition's own sign-off run; a run without
# it reads the top's logic alone (59.8 mW in run p01). Each partition
# draws over 50 mW on the window.
[[goal]]
figure = "macro_power_mw"
min    = 200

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
scheme = "synchroniser"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "outside reset pins, synchronized for assertion and release by two stages in their own domain; in shift mode test_mode bypasses the synchronizers and the tester holds both resets inactive"

# -----------------------------------------------------------------------------
# Ports without logic
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so the low bit of each response is 0 (Hoheria-TCC Interface, section 1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (Hoheria-TCC Interface, section 3.1)"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the top's chains are inserted by the flow after synthesis"
