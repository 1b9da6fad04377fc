# =============================================================================
# hoheria_tcc_eco.toml : sign-off of the top's metal-only change
# =============================================================================

# The change of specification section 9.6, made with spare cells on
# release 1.3's routed top. Limits, goals, modes and macros are the top's.
include  = "signoff/hoheria_tcc.common.toml"
name     = "hoheria_tcc_eco"
design   = "designs/hoheria_tcc_eco.json"
patience = 4

[files]
synth = "build/eco/hoheria_tcc/1_2_yosys.v"
odb   = "build/eco/hoheria_tcc/6_final.odb"
gds   = "build/eco/hoheria_tcc/6_final.gds"

[decks]
extra_rules = false

# Only the changed nets are routed again, on Metal1 to Metal5. The taken
# spares keep their places, so no kept item lists an exception.
[frozen]
start  = "build/hoheria_tcc/results/ihp-sg13g2/hoheria_tcc/base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "metal-only change on release 1.3's routed top"
